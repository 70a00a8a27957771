module cpr_sync #(
  parameter integer WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] sync_stage_1;
  reg [WIDTH-1:0] sync_stage_2;

  always @(posedge clk) begin
    sync_stage_1 <= data_in;
    sync_stage_2 <= sync_stage_1;
  end

  assign data_out = sync_stage_2;

endmodule
