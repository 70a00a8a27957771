module cpr_delay_buffer #(
  parameter integer DISTANCE = 20
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         write_enable,
  input  wire [63:0]  write_north,
  input  wire [63:0]  write_south,
  input  wire         read_enable,
  output wire [63:0]  read_north,
  output wire [63:0]  read_south
);

  localparam [5:0] START = DISTANCE[5:0];

  // both addresses advance every cycle, DISTANCE apart
  reg [5:0] write_address;
  reg [5:0] read_address;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_address <= START;
      read_address <= 6'd0;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  cpr_delay_ram u_ram_north (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_north),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_north)
  );

  cpr_delay_ram u_ram_south (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_south),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_south)
  );

endmodule
