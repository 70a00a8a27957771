module cpr_derot_symbol (
  input  wire        clk,
  input  wire [15:0] symbol,
  input  wire [6:0]  cosine,
  input  wire [6:0]  sine,
  output reg  [15:0] rotated
);

  localparam [14:0] ROUNDING = 15'd32;

  wire [7:0] symbol_i;
  wire [7:0] symbol_q;

  assign symbol_i = symbol[15:8];
  assign symbol_q = symbol[7:0];

  // products
  wire [14:0] ic_sum;
  wire [14:0] ic_carry;
  wire [14:0] qs_sum;
  wire [14:0] qs_carry;
  wire [14:0] qc_sum;
  wire [14:0] qc_carry;
  wire [14:0] is_sum;
  wire [14:0] is_carry;

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(8),
    .COEFFICIENT_WIDTH(7)
  ) u_mult_ic (
    .multiplicand(symbol_i),
    .coefficient(cosine),
    .negate(1'b0),
    .sum(ic_sum),
    .carry(ic_carry)
  );

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(8),
    .COEFFICIENT_WIDTH(7)
  ) u_mult_qs (
    .multiplicand(symbol_q),
    .coefficient(sine),
    .negate(1'b0),
    .sum(qs_sum),
    .carry(qs_carry)
  );

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(8),
    .COEFFICIENT_WIDTH(7)
  ) u_mult_qc (
    .multiplicand(symbol_q),
    .coefficient(cosine),
    .negate(1'b0),
    .sum(qc_sum),
    .carry(qc_carry)
  );

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(8),
    .COEFFICIENT_WIDTH(7)
  ) u_mult_is (
    .multiplicand(symbol_i),
    .coefficient(sine),
    .negate(1'b1),
    .sum(is_sum),
    .carry(is_carry)
  );

  // merge each axis into one carry-save pair, exact because |sum| < 11600
  wire [14:0] i_first_sum;
  wire [14:0] i_first_carry;
  wire [14:0] i_pair_sum;
  wire [14:0] i_pair_carry;
  wire [14:0] q_first_sum;
  wire [14:0] q_first_carry;
  wire [14:0] q_pair_sum;
  wire [14:0] q_pair_carry;

  cpr_csa #(
    .WIDTH(15)
  ) u_csa_i_first (
    .a(ic_sum),
    .b(ic_carry),
    .c(qs_sum),
    .sum(i_first_sum),
    .carry(i_first_carry)
  );

  cpr_csa #(
    .WIDTH(15)
  ) u_csa_i_second (
    .a(i_first_sum),
    .b(i_first_carry),
    .c(qs_carry),
    .sum(i_pair_sum),
    .carry(i_pair_carry)
  );

  cpr_csa #(
    .WIDTH(15)
  ) u_csa_q_first (
    .a(qc_sum),
    .b(qc_carry),
    .c(is_sum),
    .sum(q_first_sum),
    .carry(q_first_carry)
  );

  cpr_csa #(
    .WIDTH(15)
  ) u_csa_q_second (
    .a(q_first_sum),
    .b(q_first_carry),
    .c(is_carry),
    .sum(q_pair_sum),
    .carry(q_pair_carry)
  );

  reg [14:0] i_held_sum;
  reg [14:0] i_held_carry;
  reg [14:0] q_held_sum;
  reg [14:0] q_held_carry;

  always @(posedge clk) begin
    i_held_sum <= i_pair_sum;
    i_held_carry <= i_pair_carry;
    q_held_sum <= q_pair_sum;
    q_held_carry <= q_pair_carry;
  end

  // the rounding constant goes into the second stage, since the first
  // starts at the delay SRAM outputs
  wire [8:0] i_rounded;
  wire [8:0] q_rounded;
  wire [5:0] i_fraction_unused;
  wire [5:0] q_fraction_unused;

  assign {i_rounded, i_fraction_unused} = i_held_sum + i_held_carry + ROUNDING;
  assign {q_rounded, q_fraction_unused} = q_held_sum + q_held_carry + ROUNDING;

  // rnd_6 and sat_8
  function [7:0] saturate;
    input [8:0] value;
    begin
      if (value[8] != value[7]) begin
        saturate = {value[8], {7{~value[8]}}};
      end else begin
        saturate = value[7:0];
      end
    end
  endfunction

  always @(posedge clk) begin
    rotated[15:8] <= saturate(i_rounded);
    rotated[7:0] <= saturate(q_rounded);
  end

endmodule
