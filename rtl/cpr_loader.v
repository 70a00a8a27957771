module cpr_loader (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        start,
  input  wire [3:0]  profile,
  input  wire [7:0]  noise,
  output wire        ram_read,
  output wire [7:0]  ram_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] ram_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         done,
  output reg         weight_write,
  output reg  [3:0]  weight_address,
  output reg  [9:0]  weight_data,
  output reg         threshold_write,
  output reg  [2:0]  threshold_index,
  output reg  [7:0]  threshold_i,
  output reg  [7:0]  threshold_q
);

  // the last weight reaches the tile banks four cycles after its own
  // output register, which is step 19 counted from the start
  localparam [4:0] LAST_STEP = 5'd19;

  reg       active;
  reg [4:0] step;
  reg [3:0] profile_used;
  reg [7:0] noise_used;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        step <= 5'd0;
      end else if (active) begin
        active <= step != LAST_STEP;
        step <= step + 5'd1;
      end
      done <= active & (step == LAST_STEP);
    end
  end

  always @(posedge clk) begin
    if (start) begin
      profile_used <= profile;
      noise_used <= noise;
    end
  end

  // sixteen reads, one a cycle
  assign ram_read = active & ~step[4];
  assign ram_address = {profile_used, step[3:0]};

  reg       fetched;
  reg [3:0] fetched_word;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      fetched <= 1'b0;
    end else begin
      fetched <= ram_read;
    end
  end

  always @(posedge clk) begin
    fetched_word <= step[3:0];
  end

  // log-prior times noise scale, carry-save
  wire [21:0] product_sum;
  wire [21:0] product_carry;

  cpr_booth_mult #(
    .MULTIPLICAND_WIDTH(13),
    .COEFFICIENT_WIDTH(9)
  ) u_scale (
    .multiplicand({1'b0, ram_rdata[11:0]}),
    .coefficient({1'b0, noise_used}),
    .negate(1'b0),
    .sum(product_sum),
    .carry(product_carry)
  );

  reg        scaled;
  reg [3:0]  scaled_word;
  reg [21:0] scaled_sum;
  reg [21:0] scaled_carry;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      scaled <= 1'b0;
    end else begin
      scaled <= fetched;
    end
  end

  always @(posedge clk) begin
    scaled_word <= fetched_word;
    scaled_sum <= product_sum;
    scaled_carry <= product_carry;
  end

  // thresholds of words 0 to 6
  always @(posedge clk) begin
    if (!core_rst_n) begin
      threshold_write <= 1'b0;
    end else begin
      threshold_write <= fetched & (fetched_word < 4'd7);
    end
  end

  always @(posedge clk) begin
    threshold_index <= fetched_word[2:0];
    threshold_i <= ram_rdata[23:16];
    threshold_q <= ram_rdata[31:24];
  end

  // rnd_6 and limit to 1023
  wire [21:0] rounded;
  wire [15:0] weight_full;
  wire [5:0]  fraction_unused;

  assign rounded = scaled_sum + scaled_carry + 22'd32;
  assign {weight_full, fraction_unused} = rounded;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= scaled;
    end
  end

  always @(posedge clk) begin
    weight_address <= scaled_word;
    weight_data <= (|weight_full[15:10]) ? 10'd1023 : weight_full[9:0];
  end

endmodule
