module cpr_unwrap (
  clk,
  core_rst_n,
  valid,
  index,
  quadrant,
  offset
);

  `include "cpr_config.vh"

  localparam integer INDEX_WIDTH = $clog2(8 * PHASES_PER_TILE);
  localparam integer EIGHTH_STEPS = 4 * PHASES_PER_TILE;
  localparam signed [INDEX_WIDTH+1:0] EIGHTH = EIGHTH_STEPS[INDEX_WIDTH+1:0];

  input  wire                   clk;
  input  wire                   core_rst_n;
  input  wire                   valid;
  input  wire [INDEX_WIDTH-1:0] index;
  output reg  [1:0]             quadrant;
  output reg  [INDEX_WIDTH-1:0] offset;

  // the phase is held as quadrant and offset, u = 8P*quadrant + offset,
  // and the new offset is always the selected index
  wire signed [INDEX_WIDTH+1:0] difference;
  wire                          wrap_up;
  wire                          wrap_down;

  assign difference = $signed({2'b00, index}) - $signed({2'b00, offset});
  assign wrap_up = difference < -EIGHTH;
  assign wrap_down = difference >= EIGHTH;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      quadrant <= 2'd0;
      offset <= {INDEX_WIDTH{1'b0}};
    end else if (valid) begin
      offset <= index;
      if (wrap_up) begin
        quadrant <= quadrant + 2'd1;
      end else if (wrap_down) begin
        quadrant <= quadrant - 2'd1;
      end
    end
  end

endmodule
