module cpr_apb_slave (
  input  wire        pclk,
  input  wire        presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  input  wire        c_open,
  input  wire        ack_toggle,
  input  wire [31:0] core_rdata,
  input  wire        core_error,
  output reg         p_alive,
  output reg         req_toggle,
  output reg  [9:0]  hold_address,
  output reg         hold_write,
  output reg  [31:0] hold_wdata
);

  wire p_rst_n;

  cpr_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(p_rst_n)
  );

  // status flag for the core side, cleared at once by presetn
  always @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      p_alive <= 1'b0;
    end else begin
      p_alive <= 1'b1;
    end
  end

  // core status and acknowledge
  wire open_sync;
  wire ack_sync;

  cpr_sync u_open_sync (
    .clk(pclk),
    .data_in(c_open),
    .data_out(open_sync)
  );

  cpr_sync u_ack_sync (
    .clk(pclk),
    .data_in(ack_toggle),
    .data_out(ack_sync)
  );

  // the copy follows the synchronized toggle in every cycle, so an
  // acknowledge that arrives while no transfer waits is absorbed
  reg ack_copy;

  always @(posedge pclk) begin
    ack_copy <= ack_sync;
  end

  // link state
  reg  open_seen;
  reg  linked;
  wire link_next;

  assign link_next = open_sync & open_seen;

  always @(posedge pclk) begin
    if (!p_rst_n) begin
      open_seen <= 1'b0;
      linked <= 1'b0;
    end else begin
      open_seen <= open_sync;
      linked <= link_next;
    end
  end

  // transfer control
  wire setup;
  wire access;
  wire idle;
  wire take;
  wire refuse;
  wire answer;
  wire drop;
  reg  send;
  reg  busy;
  reg  done;
  reg  error;
  reg  [31:0] rdata;

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign idle = ~busy & ~done;

  // A transfer is taken in its setup phase, where the holding registers
  // load, and the toggle changes at the next edge from send alone. presetn
  // clears send at once: a reset near the first edge may leave the holding
  // registers loaded in part, but it has cleared send by the second, and a
  // reset near the second edge finds them settled, so the transfer goes
  // whole or not at all. The toggle also waits for c_open to be seen, so
  // that none leaves in the cycle in which the link is about to drop.
  assign take = p_rst_n & setup & idle & linked & open_sync;
  assign refuse = p_rst_n & access & idle;
  assign answer = busy & (ack_sync ^ ack_copy);
  assign drop = busy & ~link_next & ~answer;

  always @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      send <= 1'b0;
    end else begin
      send <= take;
    end
  end

  always @(posedge pclk) begin
    if (!p_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      rdata <= 32'd0;
    end else begin
      busy <= (busy | take) & ~answer & ~drop;
      done <= answer | drop;
      error <= drop | (answer & core_error);
      rdata <= answer ? core_rdata : 32'd0;
    end
  end

  // the toggle is cleared only in reset and once the core side is seen
  // closed, so that the core has stopped decoding and tracks the change
  always @(posedge pclk) begin
    if (!p_rst_n && !open_sync) begin
      req_toggle <= 1'b0;
    end else if (send && open_sync) begin
      req_toggle <= ~req_toggle;
    end
  end

  // holding registers
  always @(posedge pclk) begin
    if (take) begin
      hold_address <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // outputs are forced low from the moment presetn is asserted
  assign apb_pready = (p_rst_n & done) | refuse;
  assign apb_pslverr = (p_rst_n & error) | refuse;
  assign apb_prdata = rdata & {32{p_rst_n}};

endmodule
