`timescale 1ps/1ps

module cpr_fourstate_tb;

  localparam integer CLK_HALF = 444;
  localparam integer PCLK_HALF = 2500;
  localparam integer PCLK_START = 1370;
  localparam integer LATENCY = 28;
  localparam integer STREAM_CYCLES = 160;
  localparam integer RUN_CYCLES = 400;
  localparam integer APB_WAIT = 64;
  localparam integer LINK_TRIES = 8;
  localparam integer WATCHDOG = 5000000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] NOISE = 12'h00C;
  localparam [31:0] NOISE_VALUE = 32'h0000_002B;

  reg          clk;
  reg          rst_n;
  reg          pclk;
  reg          presetn;
  reg          in_valid;
  reg          in_frame;
  reg  [127:0] in_data;
  wire         out_valid;
  wire         out_frame;
  wire [127:0] out_soft;
  wire [47:0]  out_hard;
  wire [6:0]   out_phase;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  cpr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_frame(in_frame),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_frame(out_frame),
    .out_soft(out_soft),
    .out_hard(out_hard),
    .out_phase(out_phase),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg     checking;
  reg     failed;
  reg     core_released;
  reg     apb_released;
  reg     stream_done;
  reg     apb_done;
  integer core_edges;
  integer clk_edges_checked;
  integer pclk_edges_checked;
  integer blocks_in;
  integer blocks_out;
  integer transfers;
  integer refusals;
  real    release_ns;

  task automatic fail(input string message);
    begin
      if (!failed) begin
        failed = 1'b1;
        if (core_released) begin
          $display("FOURSTATE FAIL: %s at %0.3f ns, clk edge %0d after rst_n rose at %0.3f ns",
                   message, $realtime / 1000.0, core_edges, release_ns);
        end else begin
          $display("FOURSTATE FAIL: %s at %0.3f ns, while rst_n is low", message, $realtime / 1000.0);
        end
        $fatal(1, "four-state check failed");
      end
    end
  endtask

  // power-up with both resets asserted together
  initial begin
    checking = 1'b0;
    failed = 1'b0;
    core_released = 1'b0;
    apb_released = 1'b0;
    stream_done = 1'b0;
    apb_done = 1'b0;
    core_edges = 0;
    clk_edges_checked = 0;
    pclk_edges_checked = 0;
    blocks_in = 0;
    blocks_out = 0;
    transfers = 0;
    refusals = 0;
    release_ns = 0.0;

    rst_n = 1'b0;
    presetn = 1'b0;

    // inputs that the interface leaves unqualified are driven unknown, so that
    // only the resets can make the outputs known
    scan_en = 1'b0;
    scan_in = 8'bx;
    in_valid = 1'bx;
    in_frame = 1'bx;
    in_data = 128'bx;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 12'bx;
    apb_pwdata = 32'bx;

    #1;
    checking = 1'b1;
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #PCLK_START;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // resets, each held past its minimum in cycles and in time
  initial begin
    fork
      repeat (16) @(posedge clk);
      #15000;
    join
    @(negedge clk);
    rst_n = 1'b1;
    release_ns = $realtime / 1000.0;
    core_released = 1'b1;
  end

  initial begin
    fork
      repeat (4) @(posedge pclk);
      #20000;
    join
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  always @(posedge clk) begin
    if (core_released) begin
      core_edges <= core_edges + 1;
    end
  end

  // checks at every edge of either clock
  task check_outputs;
    begin
      if ((^out_valid) === 1'bx) begin
        fail($sformatf("out_valid is %b", out_valid));
      end else if ((^out_frame) === 1'bx) begin
        fail($sformatf("out_frame is %b", out_frame));
      end else if ((^apb_pready) === 1'bx) begin
        fail($sformatf("apb_pready is %b", apb_pready));
      end else if ((^apb_pslverr) === 1'bx) begin
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
      end else if (apb_pready && (^apb_prdata) === 1'bx) begin
        fail($sformatf("apb_prdata is %h while apb_pready is 1", apb_prdata));
      end else if (!out_valid && out_soft !== 128'd0) begin
        fail($sformatf("out_soft is %h while out_valid is 0", out_soft));
      end else if (!out_valid && out_hard !== 48'd0) begin
        fail($sformatf("out_hard is %h while out_valid is 0", out_hard));
      end else if (!out_valid && out_phase !== 7'd0) begin
        fail($sformatf("out_phase is %b while out_valid is 0", out_phase));
      end
    end
  endtask

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      check_outputs;
      clk_edges_checked = clk_edges_checked + 1;
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (checking) begin
      check_outputs;
      pclk_edges_checked = pclk_edges_checked + 1;
    end
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1) begin
      blocks_out = blocks_out + 1;
    end
  end

  // blocks, unknown until the fourth edge after rst_n rises, where the first is accepted
  integer cycle;
  integer seed;
  reg [15:0] pattern;

  initial begin
    seed = 32'h1CE5_0A17;
    pattern = 16'hACE1;
    wait (core_released);
    repeat (3) @(posedge clk);
    @(negedge clk);

    for (cycle = 0; cycle < STREAM_CYCLES; cycle = cycle + 1) begin
      if (cycle == 0 || pattern[1:0] != 2'b00) begin
        in_valid = 1'b1;
        in_frame = (blocks_in % 16) == 0;
        in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
        blocks_in = blocks_in + 1;
      end else begin
        in_valid = 1'b0;
        in_frame = 1'bx;
        in_data = 128'bx;
      end
      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      @(negedge clk);
    end

    in_valid = 1'b0;
    in_frame = 1'bx;
    in_data = 128'bx;
    stream_done = 1'b1;
  end

  // apb transfers, driven after the rising edge and sampled at the next
  task automatic transfer(input reg write, input [11:0] address, input [31:0] wdata,
                          output [31:0] rdata, output reg error);
    integer waited;
    begin
      @(posedge pclk);
      #300;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? wdata : 32'bx;
      @(posedge pclk);
      #300;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        waited = waited + 1;
        if (waited > APB_WAIT) begin
          fail($sformatf("apb transfer to %h not completed in %0d pclk cycles", address, APB_WAIT));
        end
        @(posedge pclk);
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      transfers = transfers + 1;
      #300;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'bx;
      apb_paddr = 12'bx;
      apb_pwdata = 32'bx;
    end
  endtask

  reg [31:0] read_data;
  reg        read_error;
  integer    tries;

  initial begin
    wait (apb_released);

    // refused until the link is up
    tries = 0;
    read_error = 1'b1;
    while (read_error !== 1'b0) begin
      transfer(1'b0, STATUS, 32'd0, read_data, read_error);
      if (read_error === 1'b1) begin
        refusals = refusals + 1;
      end
      tries = tries + 1;
      if (read_error !== 1'b0 && tries >= LINK_TRIES) begin
        fail($sformatf("link not up after %0d transfers", tries));
      end
    end

    transfer(1'b1, NOISE, NOISE_VALUE, read_data, read_error);
    if (read_error !== 1'b0) begin
      fail("write of NOISE refused");
    end

    transfer(1'b0, NOISE, 32'd0, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== NOISE_VALUE) begin
      fail($sformatf("read of NOISE gave %h, pslverr %b", read_data, read_error));
    end

    transfer(1'b0, STATUS, 32'd0, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== 32'd0) begin
      fail($sformatf("read of STATUS gave %h, pslverr %b", read_data, read_error));
    end

    apb_done = 1'b1;
  end

  // end of run
  initial begin
    wait (stream_done && apb_done);
    repeat (LATENCY + 8) @(posedge clk);
    while (core_edges < RUN_CYCLES) begin
      @(posedge clk);
    end
    if (blocks_out != blocks_in) begin
      fail($sformatf("%0d blocks accepted, %0d left the output register", blocks_in, blocks_out));
    end
    $display("FOURSTATE PASS: control outputs known at %0d clk and %0d pclk edges, %0d clk cycles after rst_n rose, %0d blocks out of %0d, %0d transfers of which %0d refused before the link",
             clk_edges_checked, pclk_edges_checked, core_edges, blocks_out, blocks_in, transfers, refusals);
    $finish;
  end

  initial begin
    #WATCHDOG;
    fail("watchdog");
  end

endmodule
