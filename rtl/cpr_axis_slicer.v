module cpr_axis_slicer (
  input  wire signed [8:0] value,
  output wire        [1:0] magnitude,
  output wire        [7:0] error
);

  wire [7:1] above;
  wire [2:0] level;
  reg  [7:0] centre;

  // nominal thresholds 24j - 96
  genvar step;
  generate
    for (step = 1; step < 8; step = step + 1) begin : g_threshold
      localparam signed [8:0] THRESHOLD = 24 * step - 96;

      assign above[step] = value >= THRESHOLD;
    end
  endgenerate

  // thermometer to level index
  assign level[2] = above[4];
  assign level[1] = above[6] | (above[2] & ~above[4]);
  assign level[0] = above[7] | (above[5] & ~above[6]) | (above[3] & ~above[4]) | (above[1] & ~above[2]);

  // level 24k - 84, low byte only since the error fits eight bits
  always @* begin
    case (level)
      3'd0: centre = -8'sd84;
      3'd1: centre = -8'sd60;
      3'd2: centre = -8'sd36;
      3'd3: centre = -8'sd12;
      3'd4: centre = 8'sd12;
      3'd5: centre = 8'sd36;
      3'd6: centre = 8'sd60;
      default: centre = 8'sd84;
    endcase
  end

  assign error = value[7:0] - centre;

  // distance of the level from the centre of the axis, |2k - 7| >> 1
  assign magnitude = level[2] ? level[1:0] : ~level[1:0];

endmodule
