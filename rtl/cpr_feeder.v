module cpr_feeder (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        block_valid,
  input  wire        block_frame,
  input  wire [15:0] symbol_first,
  input  wire [15:0] symbol_second,
  input  wire        arm,
  output reg         feed_valid,
  output reg         feed_frame,
  output reg         feed_swap,
  output reg         srch_valid,
  output reg         srch_swap,
  output reg  [23:0] srch_data
);

  // sat_6(rnd_2(x)), only 126 and 127 saturate
  function [5:0] search_value;
    input [7:0] value;
    reg   [6:0] quarter;
    reg   [1:0] fraction_unused;
    begin
      {quarter, fraction_unused} = {value[7], value} + 9'd2;
      if (quarter == 7'd32) begin
        search_value = 6'd31;
      end else begin
        search_value = quarter[5:0];
      end
    end
  endfunction

  // swap landing
  reg  armed;
  wire land;

  assign land = armed & block_valid & block_frame;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= (armed | arm) & ~land;
    end
  end

  // feeder register
  reg [23:0] feed_data;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      feed_valid <= 1'b0;
      feed_swap <= 1'b0;
    end else begin
      feed_valid <= block_valid;
      feed_swap <= land;
    end
  end

  always @(posedge clk) begin
    feed_frame <= block_frame;
    feed_data[23:18] <= search_value(symbol_second[15:8]);
    feed_data[17:12] <= search_value(symbol_second[7:0]);
    feed_data[11:6] <= search_value(symbol_first[15:8]);
    feed_data[5:0] <= search_value(symbol_first[7:0]);
  end

  // broadcast, two stages
  reg        cast_valid;
  reg        cast_swap;
  reg [23:0] cast_data;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cast_valid <= 1'b0;
      cast_swap <= 1'b0;
      srch_valid <= 1'b0;
      srch_swap <= 1'b0;
    end else begin
      cast_valid <= feed_valid;
      cast_swap <= feed_swap;
      srch_valid <= cast_valid;
      srch_swap <= cast_swap;
    end
  end

  always @(posedge clk) begin
    cast_data <= feed_data;
    srch_data <= cast_data;
  end

endmodule
