module cpr_output_reg (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         core_sync_rst_n,
  input  wire         valid,
  input  wire         frame,
  input  wire         swap,
  input  wire [127:0] soft_symbols,
  input  wire [47:0]  hard_levels,
  input  wire [6:0]   phase,
  output wire         out_valid,
  output wire         out_frame,
  output wire [127:0] out_soft,
  output wire [47:0]  out_hard,
  output wire [6:0]   out_phase,
  output wire         swap_left
);

  reg         valid_q;
  reg         frame_q;
  reg         swap_q;
  reg [127:0] soft_q;
  reg [47:0]  hard_q;
  reg [6:0]   phase_q;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always @(posedge clk) begin
    frame_q <= frame;
    swap_q <= swap;
    soft_q <= soft_symbols;
    hard_q <= hard_levels;
    phase_q <= phase;
  end

  // outputs are zero without a valid block, and from the moment rst_n falls
  wire shown;

  assign shown = valid_q & core_sync_rst_n;
  assign out_valid = shown;
  assign out_frame = frame_q & shown;
  assign out_soft = soft_q & {128{shown}};
  assign out_hard = hard_q & {48{shown}};
  assign out_phase = phase_q & {7{shown}};

  assign swap_left = valid_q & swap_q;

endmodule
