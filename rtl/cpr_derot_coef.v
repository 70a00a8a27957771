module cpr_derot_coef (
  clk,
  quadrant,
  offset,
  cosine,
  sine,
  phase
);

  `include "cpr_config.vh"

  localparam integer QUARTER = 8 * PHASES_PER_TILE;
  localparam integer OFFSET_WIDTH = $clog2(QUARTER);
  localparam [6:0] QUARTER_STEP = QUARTER[6:0];

  input  wire                    clk;
  input  wire [1:0]              quadrant;
  input  wire [OFFSET_WIDTH-1:0] offset;
  output reg  [6:0]              cosine;
  output reg  [6:0]              sine;
  output reg  [6:0]              phase;

  // {C', S'} of the first quadrant, rnd_0 of 63 cos and 63 sin of 2 pi v / (32 P)
  function [11:0] pair_of;
    input [OFFSET_WIDTH-1:0] position;
    reg   [11:0]             pair;
    begin
      if (PHASES_PER_TILE == 3) begin
        case (position)
          5'd0: pair = {6'd63, 6'd0};
          5'd1: pair = {6'd63, 6'd4};
          5'd2: pair = {6'd62, 6'd8};
          5'd3: pair = {6'd62, 6'd12};
          5'd4: pair = {6'd61, 6'd16};
          5'd5: pair = {6'd60, 6'd20};
          5'd6: pair = {6'd58, 6'd24};
          5'd7: pair = {6'd57, 6'd28};
          5'd8: pair = {6'd55, 6'd32};
          5'd9: pair = {6'd52, 6'd35};
          5'd10: pair = {6'd50, 6'd38};
          5'd11: pair = {6'd47, 6'd42};
          5'd12: pair = {6'd45, 6'd45};
          5'd13: pair = {6'd42, 6'd47};
          5'd14: pair = {6'd38, 6'd50};
          5'd15: pair = {6'd35, 6'd52};
          5'd16: pair = {6'd32, 6'd55};
          5'd17: pair = {6'd28, 6'd57};
          5'd18: pair = {6'd24, 6'd58};
          5'd19: pair = {6'd20, 6'd60};
          5'd20: pair = {6'd16, 6'd61};
          5'd21: pair = {6'd12, 6'd62};
          5'd22: pair = {6'd8, 6'd62};
          5'd23: pair = {6'd4, 6'd63};
          default: pair = 12'd0;
        endcase
      end else begin
        case (position)
          5'd0: pair = {6'd63, 6'd0};
          5'd1: pair = {6'd63, 6'd3};
          5'd2: pair = {6'd63, 6'd6};
          5'd3: pair = {6'd62, 6'd9};
          5'd4: pair = {6'd62, 6'd12};
          5'd5: pair = {6'd61, 6'd15};
          5'd6: pair = {6'd60, 6'd18};
          5'd7: pair = {6'd59, 6'd21};
          5'd8: pair = {6'd58, 6'd24};
          5'd9: pair = {6'd57, 6'd27};
          5'd10: pair = {6'd56, 6'd30};
          5'd11: pair = {6'd54, 6'd32};
          5'd12: pair = {6'd52, 6'd35};
          5'd13: pair = {6'd51, 6'd38};
          5'd14: pair = {6'd49, 6'd40};
          5'd15: pair = {6'd47, 6'd42};
          5'd16: pair = {6'd45, 6'd45};
          5'd17: pair = {6'd42, 6'd47};
          5'd18: pair = {6'd40, 6'd49};
          5'd19: pair = {6'd38, 6'd51};
          5'd20: pair = {6'd35, 6'd52};
          5'd21: pair = {6'd32, 6'd54};
          5'd22: pair = {6'd30, 6'd56};
          5'd23: pair = {6'd27, 6'd57};
          5'd24: pair = {6'd24, 6'd58};
          5'd25: pair = {6'd21, 6'd59};
          5'd26: pair = {6'd18, 6'd60};
          5'd27: pair = {6'd15, 6'd61};
          5'd28: pair = {6'd12, 6'd62};
          5'd29: pair = {6'd9, 6'd62};
          5'd30: pair = {6'd6, 6'd63};
          5'd31: pair = {6'd3, 6'd63};
        endcase
      end
      pair_of = pair;
    end
  endfunction

  // quarter turns: (C, S), (-S, C), (-C, -S), (S, -C)
  wire [11:0] pair;
  wire [6:0]  along;
  wire [6:0]  across;

  assign pair = pair_of(offset);
  assign along = quadrant[0] ? {1'b0, pair[5:0]} : {1'b0, pair[11:6]};
  assign across = quadrant[0] ? {1'b0, pair[11:6]} : {1'b0, pair[5:0]};

  always @(posedge clk) begin
    cosine <= (quadrant[1] ^ quadrant[0]) ? -along : along;
    sine <= quadrant[1] ? -across : across;
    phase <= QUARTER_STEP * {5'd0, quadrant} + {{(7-OFFSET_WIDTH){1'b0}}, offset};
  end

endmodule
