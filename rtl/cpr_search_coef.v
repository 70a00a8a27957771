module cpr_search_coef (
  clk,
  tile_index,
  cosine,
  sine
);

  `include "cpr_config.vh"

  localparam integer PHASES = 8 * PHASES_PER_TILE;
  localparam integer ADDRESS_WIDTH = $clog2(PHASES);

  input  wire                            clk;
  input  wire [2:0]                      tile_index;
  output reg  [6*PHASES_PER_TILE-1:0]    cosine;
  output reg  [6*PHASES_PER_TILE-1:0]    sine;

  localparam [ADDRESS_WIDTH-1:0] STRIDE = PHASES_PER_TILE[ADDRESS_WIDTH-1:0];

  // {C, S} of global phase g, rounded from 31 cos and 31 sin of 2 pi g / (32 P)
  function [11:0] pair_of;
    input [ADDRESS_WIDTH-1:0] phase;
    reg   [11:0]              pair;
    begin
      if (PHASES_PER_TILE == 3) begin
        case (phase)
          5'd0: pair = {6'd31, 6'd0};
          5'd1: pair = {6'd31, 6'd2};
          5'd2: pair = {6'd31, 6'd4};
          5'd3: pair = {6'd30, 6'd6};
          5'd4: pair = {6'd30, 6'd8};
          5'd5: pair = {6'd29, 6'd10};
          5'd6: pair = {6'd29, 6'd12};
          5'd7: pair = {6'd28, 6'd14};
          5'd8: pair = {6'd27, 6'd16};
          5'd9: pair = {6'd26, 6'd17};
          5'd10: pair = {6'd25, 6'd19};
          5'd11: pair = {6'd23, 6'd20};
          5'd12: pair = {6'd22, 6'd22};
          5'd13: pair = {6'd20, 6'd23};
          5'd14: pair = {6'd19, 6'd25};
          5'd15: pair = {6'd17, 6'd26};
          5'd16: pair = {6'd16, 6'd27};
          5'd17: pair = {6'd14, 6'd28};
          5'd18: pair = {6'd12, 6'd29};
          5'd19: pair = {6'd10, 6'd29};
          5'd20: pair = {6'd8, 6'd30};
          5'd21: pair = {6'd6, 6'd30};
          5'd22: pair = {6'd4, 6'd31};
          5'd23: pair = {6'd2, 6'd31};
          default: pair = 12'd0;
        endcase
      end else begin
        case (phase)
          5'd0: pair = {6'd31, 6'd0};
          5'd1: pair = {6'd31, 6'd2};
          5'd2: pair = {6'd31, 6'd3};
          5'd3: pair = {6'd31, 6'd5};
          5'd4: pair = {6'd30, 6'd6};
          5'd5: pair = {6'd30, 6'd8};
          5'd6: pair = {6'd30, 6'd9};
          5'd7: pair = {6'd29, 6'd10};
          5'd8: pair = {6'd29, 6'd12};
          5'd9: pair = {6'd28, 6'd13};
          5'd10: pair = {6'd27, 6'd15};
          5'd11: pair = {6'd27, 6'd16};
          5'd12: pair = {6'd26, 6'd17};
          5'd13: pair = {6'd25, 6'd18};
          5'd14: pair = {6'd24, 6'd20};
          5'd15: pair = {6'd23, 6'd21};
          5'd16: pair = {6'd22, 6'd22};
          5'd17: pair = {6'd21, 6'd23};
          5'd18: pair = {6'd20, 6'd24};
          5'd19: pair = {6'd18, 6'd25};
          5'd20: pair = {6'd17, 6'd26};
          5'd21: pair = {6'd16, 6'd27};
          5'd22: pair = {6'd15, 6'd27};
          5'd23: pair = {6'd13, 6'd28};
          5'd24: pair = {6'd12, 6'd29};
          5'd25: pair = {6'd10, 6'd29};
          5'd26: pair = {6'd9, 6'd30};
          5'd27: pair = {6'd8, 6'd30};
          5'd28: pair = {6'd6, 6'd30};
          5'd29: pair = {6'd5, 6'd31};
          5'd30: pair = {6'd3, 6'd31};
          5'd31: pair = {6'd2, 6'd31};
        endcase
      end
      pair_of = pair;
    end
  endfunction

  genvar phase;
  generate
    for (phase = 0; phase < PHASES_PER_TILE; phase = phase + 1) begin : g_phase
      localparam [ADDRESS_WIDTH-1:0] OFFSET = phase;

      wire [ADDRESS_WIDTH-1:0] address;
      wire [11:0]              pair;

      assign address = STRIDE * {{(ADDRESS_WIDTH-3){1'b0}}, tile_index} + OFFSET;
      assign pair = pair_of(address);

      always @(posedge clk) begin
        cosine[6*phase +: 6] <= pair[11:6];
        sine[6*phase +: 6] <= pair[5:0];
      end
    end
  endgenerate

endmodule
