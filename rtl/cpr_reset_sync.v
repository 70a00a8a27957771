module cpr_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg sync_stage_1;
  reg sync_stage_2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage_1 <= 1'b0;
      sync_stage_2 <= 1'b0;
    end else begin
      sync_stage_1 <= 1'b1;
      sync_stage_2 <= sync_stage_1;
    end
  end

  assign rst_n_out = sync_stage_2;

endmodule
