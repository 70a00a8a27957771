module cpr_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid,
  input  wire [11:0] metric_first,
  input  wire [11:0] metric_second,
  output reg  [14:0] window_sum
);

  reg  [12:0] block;
  reg  [51:0] history;
  wire [15:0] total;

  assign total = {3'd0, block} + {3'd0, history[12:0]} + {3'd0, history[25:13]} + {3'd0, history[38:26]} + {3'd0, history[51:39]};

  always @(posedge clk) begin
    if (!rst_n) begin
      block <= 13'd0;
      history <= 52'd0;
      window_sum <= 15'd0;
    end else begin
      block <= valid ? {1'b0, metric_first} + {1'b0, metric_second} : 13'd0;
      history <= {history[38:0], block};
      window_sum <= total[15] ? 15'h7fff : total[14:0];
    end
  end

endmodule
