module cpr_map_axis (
  input  wire [7:0]  value,
  input  wire [55:0] thresholds,
  output wire [2:0]  level
);

  wire [6:0] reached;

  genvar position;
  generate
    for (position = 0; position < 7; position = position + 1) begin : g_threshold
      assign reached[position] = $signed(value) >= $signed(thresholds[8*position +: 8]);
    end
  endgenerate

  // thresholds need not be in order, so count them
  assign level = {2'b00, reached[0]} + {2'b00, reached[1]} + {2'b00, reached[2]} + {2'b00, reached[3]} + {2'b00, reached[4]} + {2'b00, reached[5]} + {2'b00, reached[6]};

endmodule
