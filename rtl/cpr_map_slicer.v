module cpr_map_slicer (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire [127:0] soft_in,
  input  wire         swap,
  input  wire         threshold_write,
  input  wire [2:0]   threshold_index,
  input  wire [7:0]   threshold_i,
  input  wire [7:0]   threshold_q,
  output reg  [127:0] soft_out,
  output reg  [47:0]  hard
);

  // T[1] to T[7] from bit 0 up: -72, -48, -24, 0, 24, 48, 72
  localparam [55:0] NOMINAL = 56'h48_30_18_00_e8_d0_b8;

  // threshold sets
  reg  [55:0] set0_i;
  reg  [55:0] set0_q;
  reg  [55:0] set1_i;
  reg  [55:0] set1_q;
  reg         active_set;
  wire        use_set1;
  wire        write_set0;
  wire        write_set1;

  integer     entry;

  assign write_set0 = threshold_write & active_set;
  assign write_set1 = threshold_write & ~active_set;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      set0_i <= NOMINAL;
      set0_q <= NOMINAL;
      set1_i <= NOMINAL;
      set1_q <= NOMINAL;
      active_set <= 1'b0;
    end else begin
      for (entry = 0; entry < 7; entry = entry + 1) begin
        if (write_set0 && threshold_index == entry) begin
          set0_i[8*entry +: 8] <= threshold_i;
          set0_q[8*entry +: 8] <= threshold_q;
        end
        if (write_set1 && threshold_index == entry) begin
          set1_i[8*entry +: 8] <= threshold_i;
          set1_q[8*entry +: 8] <= threshold_q;
        end
      end
      active_set <= use_set1;
    end
  end

  // the marked block already uses the new set
  wire [55:0] active_i;
  wire [55:0] active_q;

  assign use_set1 = active_set ^ swap;
  assign active_i = use_set1 ? set1_i : set0_i;
  assign active_q = use_set1 ? set1_q : set0_q;

  // slice
  wire [47:0] levels;

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_symbol
      cpr_map_axis u_axis_i (
        .value(soft_in[16*position+8 +: 8]),
        .thresholds(active_i),
        .level(levels[6*position+3 +: 3])
      );

      cpr_map_axis u_axis_q (
        .value(soft_in[16*position +: 8]),
        .thresholds(active_q),
        .level(levels[6*position +: 3])
      );
    end
  endgenerate

  always @(posedge clk) begin
    soft_out <= soft_in;
    hard <= levels;
  end

endmodule
