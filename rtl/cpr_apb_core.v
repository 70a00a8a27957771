module cpr_apb_core (
  input  wire        clk,
  input  wire        sync_rst_n,
  input  wire        core_rst_n,
  input  wire        p_alive,
  input  wire        req_toggle,
  output reg         c_open,
  output reg         ack_toggle,
  output reg         access,
  input  wire        complete,
  input  wire [31:0] complete_rdata,
  input  wire        complete_error,
  output reg  [31:0] core_rdata,
  output reg         core_error
);

  wire alive_sync;
  wire req_sync;

  cpr_sync u_alive_sync (
    .clk(clk),
    .data_in(p_alive),
    .data_out(alive_sync)
  );

  cpr_sync u_req_sync (
    .clk(clk),
    .data_in(req_toggle),
    .data_out(req_sync)
  );

  // the copy follows the synchronized toggle in every cycle, so a toggle
  // that arrives while decode_open is 0 is dropped and never replayed
  reg  req_copy;
  reg  decode_open;
  wire request;

  always @(posedge clk) begin
    req_copy <= req_sync;
  end

  assign request = decode_open & (req_sync ^ req_copy);

  // access in progress
  reg in_progress;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      in_progress <= 1'b0;
      access <= 1'b0;
    end else begin
      in_progress <= (in_progress | request) & ~complete;
      access <= request;
    end
  end

  // status flag for the pclk side, cleared at once by rst_n
  always @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      c_open <= 1'b0;
    end else begin
      c_open <= core_rst_n & alive_sync & (c_open | ~in_progress);
    end
  end

  // decode_open is c_open without its asynchronous clear, and the request
  // is decoded from it: the access register, and through it the profile
  // SRAM's enables, then load only from registers that change on clk
  // edges, while c_open still tells the pclk side of a core reset at once
  always @(posedge clk) begin
    if (!core_rst_n) begin
      decode_open <= 1'b0;
    end else begin
      decode_open <= alive_sync & (decode_open | ~in_progress);
    end
  end

  // acknowledge and held read data
  wire acknowledge;

  assign acknowledge = complete & core_rst_n;

  // the toggle is cleared only in reset and once the pclk side is seen
  // in reset, so that it is not decoded there
  always @(posedge clk) begin
    if (!core_rst_n && !alive_sync) begin
      ack_toggle <= 1'b0;
    end else if (acknowledge) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always @(posedge clk) begin
    if (acknowledge) begin
      core_rdata <= complete_rdata;
      core_error <= complete_error;
    end
  end

endmodule
