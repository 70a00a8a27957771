module cpr_control_pipe #(
  parameter integer DEPTH = 1
) (
  input  wire clk,
  input  wire core_rst_n,
  input  wire valid_in,
  input  wire frame_in,
  input  wire swap_in,
  output wire valid_out,
  output wire frame_out,
  output wire swap_out
);

  wire [DEPTH:0]     valid_chain;
  wire [2*DEPTH+1:0] mark_chain;

  assign valid_chain[0] = valid_in;
  assign mark_chain[1:0] = {frame_in, swap_in};

  // frame and swap marks are qualified by the valid bit wherever they are used
  genvar stage;
  generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
      reg       valid;
      reg [1:0] marks;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= valid_chain[stage];
        end
      end

      always @(posedge clk) begin
        marks <= mark_chain[2*stage +: 2];
      end

      assign valid_chain[stage+1] = valid;
      assign mark_chain[2*stage+2 +: 2] = marks;
    end
  endgenerate

  assign valid_out = valid_chain[DEPTH];
  assign frame_out = mark_chain[2*DEPTH+1];
  assign swap_out = mark_chain[2*DEPTH];

endmodule
