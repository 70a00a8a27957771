module cpr_delay_ram (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
