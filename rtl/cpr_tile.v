module cpr_tile (
  clk,
  rst_n,
  tile_index,
  srch_valid,
  srch_swap,
  srch_data,
  rw_wen,
  rw_addr,
  rw_data,
  res_valid,
  res_metric,
  res_phase,
  scan_en,
  scan_in,
  scan_out
);

  `include "cpr_config.vh"

  localparam integer UNITS = 2 * PHASES_PER_TILE;
  localparam integer PHASE_BITS = $clog2(PHASES_PER_TILE);

  input  wire                  clk;
  input  wire                  rst_n;
  input  wire [2:0]            tile_index;
  input  wire                  srch_valid;
  input  wire                  srch_swap;
  input  wire [23:0]           srch_data;
  input  wire                  rw_wen;
  input  wire [3:0]            rw_addr;
  input  wire [9:0]            rw_data;
  output wire                  res_valid;
  output wire [14:0]           res_metric;
  output wire [PHASE_BITS-1:0] res_phase;
  input  wire                  scan_en;
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]            scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]            scan_out;

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // pin registers
  reg        rst_n_q;
  reg [2:0]  tile_index_q;
  reg [23:0] srch_data_q;
  reg        rw_wen_q;
  reg [3:0]  rw_addr_q;
  reg [9:0]  rw_data_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    tile_index_q <= tile_index;
    srch_data_q <= srch_data;
    rw_wen_q <= rw_wen;
    rw_addr_q <= rw_addr;
    rw_data_q <= rw_data;
  end

  // valid and swap beside the data, bit 0 is the pin register and bit k is k stages later
  reg [8:0] valid_line;
  reg [2:0] swap_line;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      valid_line <= 9'd0;
    end else begin
      valid_line <= {valid_line[7:0], srch_valid};
    end
  end

  always @(posedge clk) begin
    swap_line <= {swap_line[1:0], srch_swap};
  end

  // coefficients of the local phases
  wire [6*PHASES_PER_TILE-1:0] cosine;
  wire [6*PHASES_PER_TILE-1:0] sine;

  cpr_search_coef u_coef (
    .clk(clk),
    .tile_index(tile_index_q),
    .cosine(cosine),
    .sine(sine)
  );

  // rotation units, unit s*P + j
  wire [4*UNITS-1:0]  ring_index;
  wire [10*UNITS-1:0] weight;
  wire [12*UNITS-1:0] metric;

  genvar symbol;
  genvar phase;
  generate
    for (symbol = 0; symbol < 2; symbol = symbol + 1) begin : g_symbol
      for (phase = 0; phase < PHASES_PER_TILE; phase = phase + 1) begin : g_phase
        localparam integer UNIT = symbol * PHASES_PER_TILE + phase;

        cpr_rot_unit u_rot (
          .clk(clk),
          .symbol(srch_data_q[12*symbol +: 12]),
          .cosine(cosine[6*phase +: 6]),
          .sine(sine[6*phase +: 6]),
          .weight(weight[10*UNIT +: 10]),
          .ring_index(ring_index[4*UNIT +: 4]),
          .metric(metric[12*UNIT +: 12])
        );
      end
    end
  endgenerate

  // ring weights, the bank flips as a marked block enters the read stage
  cpr_ring_weights u_weights (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .swap(valid_line[2] & swap_line[2]),
    .write_enable(rw_wen_q),
    .write_address(rw_addr_q),
    .write_data(rw_data_q),
    .ring_index(ring_index),
    .weight(weight)
  );

  // block and window sums
  wire [15*PHASES_PER_TILE-1:0] window_sum;

  generate
    for (phase = 0; phase < PHASES_PER_TILE; phase = phase + 1) begin : g_window
      cpr_window u_window (
        .clk(clk),
        .rst_n(rst_n_q),
        .valid(valid_line[4]),
        .metric_first(metric[12*phase +: 12]),
        .metric_second(metric[12*(PHASES_PER_TILE+phase) +: 12]),
        .window_sum(window_sum[15*phase +: 15])
      );
    end
  endgenerate

  // phase minimum and result register
  cpr_phase_min u_min (
    .clk(clk),
    .rst_n(rst_n_q),
    .window_sum(window_sum),
    .centre_valid(valid_line[8]),
    .res_valid(res_valid),
    .res_metric(res_metric),
    .res_phase(res_phase)
  );

endmodule
