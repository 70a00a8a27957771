module cpr_pipe #(
  parameter integer WIDTH = 1,
  parameter integer DEPTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  wire [WIDTH*(DEPTH+1)-1:0] chain;

  assign chain[WIDTH-1:0] = data_in;

  genvar stage;
  generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
      reg [WIDTH-1:0] value;

      always @(posedge clk) begin
        value <= chain[stage*WIDTH +: WIDTH];
      end

      assign chain[(stage+1)*WIDTH +: WIDTH] = value;
    end
  endgenerate

  assign data_out = chain[DEPTH*WIDTH +: WIDTH];

endmodule
