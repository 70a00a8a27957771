module cpr_rot_unit (
  input  wire        clk,
  input  wire [11:0] symbol,
  input  wire [5:0]  cosine,
  input  wire [5:0]  sine,
  input  wire [9:0]  weight,
  output reg  [3:0]  ring_index,
  output reg  [11:0] metric
);

  wire [5:0] symbol_i;
  wire [5:0] symbol_q;

  assign symbol_i = symbol[11:6];
  assign symbol_q = symbol[5:0];

  // four products, the last one negated for y_Q
  wire [11:0] ic_sum;
  wire [11:0] ic_carry;
  wire [11:0] qs_sum;
  wire [11:0] qs_carry;
  wire [11:0] qc_sum;
  wire [11:0] qc_carry;
  wire [11:0] is_sum;
  wire [11:0] is_carry;

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(6),
    .COEFFICIENT_WIDTH(6)
  ) u_mult_ic (
    .multiplicand(symbol_i),
    .coefficient(cosine),
    .negate(1'b0),
    .sum(ic_sum),
    .carry(ic_carry)
  );

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(6),
    .COEFFICIENT_WIDTH(6)
  ) u_mult_qs (
    .multiplicand(symbol_q),
    .coefficient(sine),
    .negate(1'b0),
    .sum(qs_sum),
    .carry(qs_carry)
  );

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(6),
    .COEFFICIENT_WIDTH(6)
  ) u_mult_qc (
    .multiplicand(symbol_q),
    .coefficient(cosine),
    .negate(1'b0),
    .sum(qc_sum),
    .carry(qc_carry)
  );

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(6),
    .COEFFICIENT_WIDTH(6)
  ) u_mult_is (
    .multiplicand(symbol_i),
    .coefficient(sine),
    .negate(1'b1),
    .sum(is_sum),
    .carry(is_carry)
  );

  // merge the two products of each axis into one carry-save pair
  wire [11:0] i_first_sum;
  wire [11:0] i_first_carry;
  wire [11:0] i_second_sum;
  wire [11:0] i_second_carry;
  wire [11:0] q_first_sum;
  wire [11:0] q_first_carry;
  wire [11:0] q_second_sum;
  wire [11:0] q_second_carry;

  cpr_csa #(
    .WIDTH(12)
  ) u_csa_i_first (
    .a(ic_sum),
    .b(ic_carry),
    .c(qs_sum),
    .sum(i_first_sum),
    .carry(i_first_carry)
  );

  cpr_csa #(
    .WIDTH(12)
  ) u_csa_i_second (
    .a(i_first_sum),
    .b(i_first_carry),
    .c(qs_carry),
    .sum(i_second_sum),
    .carry(i_second_carry)
  );

  cpr_csa #(
    .WIDTH(12)
  ) u_csa_q_first (
    .a(qc_sum),
    .b(qc_carry),
    .c(is_sum),
    .sum(q_first_sum),
    .carry(q_first_carry)
  );

  cpr_csa #(
    .WIDTH(12)
  ) u_csa_q_second (
    .a(q_first_sum),
    .b(q_first_carry),
    .c(is_carry),
    .sum(q_second_sum),
    .carry(q_second_carry)
  );

  reg [11:0] i_pair_sum;
  reg [11:0] i_pair_carry;
  reg [11:0] q_pair_sum;
  reg [11:0] q_pair_carry;

  always @(posedge clk) begin
    i_pair_sum <= i_second_sum;
    i_pair_carry <= i_second_carry;
    q_pair_sum <= q_second_sum;
    q_pair_carry <= q_second_carry;
  end

  // final add with rnd_3
  localparam [11:0] ROUNDING = 12'd4;

  wire [8:0] rotated_i;
  wire [8:0] rotated_q;
  wire [2:0] i_fraction_unused;
  wire [2:0] q_fraction_unused;

  // the sums stay within 12 bits because C^2 + S^2 is close to 31^2
  assign {rotated_i, i_fraction_unused} = i_pair_sum + i_pair_carry + ROUNDING;
  assign {rotated_q, q_fraction_unused} = q_pair_sum + q_pair_carry + ROUNDING;

  // slice in this cycle, the distance stage has no room left for it
  wire [1:0] magnitude_i;
  wire [1:0] magnitude_q;
  wire [7:0] error_i;
  wire [7:0] error_q;

  cpr_axis_slicer u_slicer_i (
    .value(rotated_i),
    .magnitude(magnitude_i),
    .error(error_i)
  );

  cpr_axis_slicer u_slicer_q (
    .value(rotated_q),
    .magnitude(magnitude_q),
    .error(error_q)
  );

  reg [1:0] sliced_magnitude_i;
  reg [1:0] sliced_magnitude_q;
  reg [7:0] sliced_error_i;
  reg [7:0] sliced_error_q;

  always @(posedge clk) begin
    sliced_magnitude_i <= magnitude_i;
    sliced_magnitude_q <= magnitude_q;
    sliced_error_i <= error_i;
    sliced_error_q <= error_q;
  end

  // squared distance
  wire [6:0]  folded_i;
  wire [6:0]  folded_q;
  wire [13:0] base_i;
  wire [13:0] base_q;
  wire [13:0] correction_i;
  wire [13:0] correction_q;
  wire [13:0] square_sum;
  wire        saturate;
  wire [11:0] distance;

  // square the one's complement of a negative error, then add 2a + 1
  assign folded_i = sliced_error_i[6:0] ^ {7{sliced_error_i[7]}};
  assign folded_q = sliced_error_q[6:0] ^ {7{sliced_error_q[7]}};
  assign base_i = {8'd0, folded_i[5:0]};
  assign base_q = {8'd0, folded_q[5:0]};
  assign correction_i = sliced_error_i[7] ? {7'd0, folded_i[5:0], 1'b1} : 14'd0;
  assign correction_q = sliced_error_q[7] ? {7'd0, folded_q[5:0], 1'b1} : 14'd0;
  assign square_sum = base_i * base_i + correction_i + base_q * base_q + correction_q;

  // an error of 64 or more alone exceeds 4095
  assign saturate = folded_i[6] | folded_q[6] | square_sum[13] | square_sum[12];
  assign distance = saturate ? 12'hfff : square_sum[11:0];

  // ring of the nearest point
  reg [3:0] ring;

  always @* begin
    case ({sliced_magnitude_i, sliced_magnitude_q})
      4'h0: ring = 4'd0;
      4'h1: ring = 4'd1;
      4'h2: ring = 4'd3;
      4'h3: ring = 4'd5;
      4'h4: ring = 4'd1;
      4'h5: ring = 4'd2;
      4'h6: ring = 4'd4;
      4'h7: ring = 4'd6;
      4'h8: ring = 4'd3;
      4'h9: ring = 4'd4;
      4'ha: ring = 4'd5;
      4'hb: ring = 4'd7;
      4'hc: ring = 4'd5;
      4'hd: ring = 4'd6;
      4'he: ring = 4'd7;
      default: ring = 4'd8;
    endcase
  end

  reg [11:0] squared_distance;

  always @(posedge clk) begin
    squared_distance <= distance;
    ring_index <= ring;
  end

  // metric with the ring weight
  wire [12:0] weighted;

  assign weighted = {1'b0, squared_distance} + {3'd0, weight};

  always @(posedge clk) begin
    metric <= weighted[12] ? 12'hfff : weighted[11:0];
  end

endmodule
