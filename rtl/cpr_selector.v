module cpr_selector (
  clk,
  core_rst_n,
  tile_valid,
  tile_metric,
  tile_phase,
  valid,
  index
);

  `include "cpr_config.vh"

  localparam integer LOCAL_WIDTH = $clog2(PHASES_PER_TILE);
  localparam integer INDEX_WIDTH = $clog2(8 * PHASES_PER_TILE);
  localparam [INDEX_WIDTH-1:0] STRIDE = PHASES_PER_TILE[INDEX_WIDTH-1:0];

  input  wire                     clk;
  input  wire                     core_rst_n;
  input  wire                     tile_valid;
  input  wire [8*15-1:0]          tile_metric;
  input  wire [8*LOCAL_WIDTH-1:0] tile_phase;
  output reg                      valid;
  output reg  [INDEX_WIDTH-1:0]   index;

  // transfer from the tiles
  reg [8*15-1:0]          held_metric;
  reg [8*LOCAL_WIDTH-1:0] held_phase;
  reg                     held_valid;

  always @(posedge clk) begin
    held_metric <= tile_metric;
    held_phase <= tile_phase;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= tile_valid;
    end
  end

  // eight tiles to two, the upper tile of a pair wins only on a lower sum
  wire [3:0]               pair_upper;
  wire [4*15-1:0]          pair_metric;
  wire [4*LOCAL_WIDTH-1:0] pair_phase;
  wire [2*15-1:0]          half_metric;
  wire [2*2-1:0]           half_tile;
  wire [2*LOCAL_WIDTH-1:0] half_phase;
  reg                      half_valid;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      wire [14:0] lower;
      wire [14:0] upper;

      assign lower = held_metric[30*pair +: 15];
      assign upper = held_metric[30*pair+15 +: 15];
      assign pair_upper[pair] = upper < lower;
      assign pair_metric[15*pair +: 15] = pair_upper[pair] ? upper : lower;
      assign pair_phase[LOCAL_WIDTH*pair +: LOCAL_WIDTH] = pair_upper[pair] ? held_phase[LOCAL_WIDTH*(2*pair+1) +: LOCAL_WIDTH] : held_phase[LOCAL_WIDTH*2*pair +: LOCAL_WIDTH];
    end
  endgenerate

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      wire [14:0]            lower;
      wire [14:0]            upper;
      wire                   upper_wins;
      reg  [14:0]            metric;
      reg  [1:0]             tile;
      reg  [LOCAL_WIDTH-1:0] phase;

      assign lower = pair_metric[30*half +: 15];
      assign upper = pair_metric[30*half+15 +: 15];
      assign upper_wins = upper < lower;

      always @(posedge clk) begin
        metric <= upper_wins ? upper : lower;
        tile <= {upper_wins, upper_wins ? pair_upper[2*half+1] : pair_upper[2*half]};
        phase <= upper_wins ? pair_phase[LOCAL_WIDTH*(2*half+1) +: LOCAL_WIDTH] : pair_phase[LOCAL_WIDTH*2*half +: LOCAL_WIDTH];
      end

      assign half_metric[15*half +: 15] = metric;
      assign half_tile[2*half +: 2] = tile;
      assign half_phase[LOCAL_WIDTH*half +: LOCAL_WIDTH] = phase;
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= held_valid;
    end
  end

  // two to one, global index P*t + j
  wire                   final_upper;
  wire [2:0]             final_tile;
  wire [LOCAL_WIDTH-1:0] final_phase;

  assign final_upper = half_metric[29:15] < half_metric[14:0];
  assign final_tile = {final_upper, final_upper ? half_tile[3:2] : half_tile[1:0]};
  assign final_phase = final_upper ? half_phase[LOCAL_WIDTH +: LOCAL_WIDTH] : half_phase[0 +: LOCAL_WIDTH];

  always @(posedge clk) begin
    index <= STRIDE * {{(INDEX_WIDTH-3){1'b0}}, final_tile} + {{(INDEX_WIDTH-LOCAL_WIDTH){1'b0}}, final_phase};
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= half_valid;
    end
  end

endmodule
