`timescale 1ps/1ps

// Zero-delay simulation lets every flip-flop see a reset's assertion at once.
// To stand in for gate and wire delays, presetn is asserted just after a pclk
// edge while chosen registers of the pclk side are held across that edge, as
// if they had seen the reset before it.
module cpr_apb_reset_tb;

  localparam integer CLK_PERIOD = 888;
  localparam integer PCLK_PERIOD = 5000;
  localparam integer SKEW = 20;
  localparam integer APB_TIMEOUT = 200;

  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] NOISE = 12'h00C;
  localparam [11:0] WINDOW = 12'h400;
  localparam [31:0] NOISE_RESET = 32'h40;
  localparam [31:0] NOISE_NEW = 32'h20;

  // register groups held across the edge
  localparam integer HOLD_NONE = 0;
  localparam integer HOLD_ALL = 1;
  localparam integer HOLD_ADDRESS = 2;
  localparam integer HOLD_DATA = 3;
  localparam integer HOLD_TOGGLE = 4;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire out_valid;
  wire out_frame;
  wire [127:0] out_soft;
  wire [47:0] out_hard;
  wire [6:0] out_phase;
  wire [7:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1300;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  cpr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(1'b0),
    .in_frame(1'b0),
    .in_data(128'd0),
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
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  integer failures = 0;
  integer trials = 0;

  task fail(input [8*160-1:0] message);
    begin
      $display("APB RESET FAIL: %0s", message);
      failures = failures + 1;
    end
  endtask

  // accesses performed by the core
  reg logging = 1'b0;
  integer performed = 0;
  reg [9:0] performed_address;
  reg performed_write;
  reg [31:0] performed_wdata;

  always @(posedge clk) begin
    if (logging && dut.u_regs.access === 1'b1) begin
      performed = performed + 1;
      performed_address = dut.u_regs.address;
      performed_write = dut.u_regs.write;
      performed_wdata = dut.u_regs.wdata;
    end
  end

  // master, driven just after each pclk edge
  reg [31:0] read_data;
  reg read_error;

  task transfer(input write, input [11:0] address, input [31:0] wdata);
    integer waited;
    begin
      @(posedge pclk) #100;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? wdata : 32'd0;
      @(posedge pclk) #100;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        fail("transfer not completed");
      end
      read_data = apb_prdata;
      read_error = apb_pslverr;
      #100;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task link_up;
    integer tries;
    begin
      tries = 0;
      read_error = 1'b1;
      while (read_error && tries < 64) begin
        transfer(1'b0, STATUS, 32'd0);
        tries = tries + 1;
      end
      if (read_error) begin
        fail("link not up after 64 transfers");
      end
    end
  endtask

  task reset_both;
    begin
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (6) @(posedge pclk);
      #300 rst_n = 1'b1;
      #1700 presetn = 1'b1;
      link_up;
    end
  endtask

  // held registers of the pclk side
  reg [9:0] held_address;
  reg held_write;
  reg [31:0] held_wdata;
  reg held_toggle;

  task hold_group(input integer group);
    begin
      held_address = dut.u_apb_slave.hold_address;
      held_write = dut.u_apb_slave.hold_write;
      held_wdata = dut.u_apb_slave.hold_wdata;
      held_toggle = dut.u_apb_slave.req_toggle;
      if (group == HOLD_ALL || group == HOLD_ADDRESS) begin
        force dut.u_apb_slave.hold_address = held_address;
      end
      if (group == HOLD_ALL || group == HOLD_DATA) begin
        force dut.u_apb_slave.hold_write = held_write;
        force dut.u_apb_slave.hold_wdata = held_wdata;
      end
      if (group == HOLD_TOGGLE) begin
        force dut.u_apb_slave.req_toggle = held_toggle;
      end
    end
  endtask

  task release_group;
    begin
      release dut.u_apb_slave.hold_address;
      release dut.u_apb_slave.hold_write;
      release dut.u_apb_slave.hold_wdata;
      release dut.u_apb_slave.req_toggle;
    end
  endtask

  // One trial: a SWAP is performed, then a NOISE write meets presetn at the
  // pclk edge that ends its cycle number edge_index (1 is the setup cycle),
  // with the master reset by the same presetn.
  task presetn_trial(input integer edge_index, input integer group);
    integer edge_count;
    integer noise_count;
    reg [8*160-1:0] message;
    begin
      trials = trials + 1;
      reset_both;
      transfer(1'b1, CTRL, 32'h2);
      if (read_error) begin
        fail("CTRL write refused");
      end
      repeat (40) @(posedge clk);
      performed = 0;
      logging = 1'b1;

      @(posedge pclk) #100;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = NOISE;
      apb_pwdata = NOISE_NEW;
      for (edge_count = 1; edge_count < edge_index; edge_count = edge_count + 1) begin
        @(posedge pclk) #100;
        apb_penable = 1'b1;
      end
      @(negedge pclk);
      #(PCLK_PERIOD / 2 - SKEW);
      hold_group(group);
      #(2 * SKEW);
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #1;
      release_group;
      repeat (6) @(posedge pclk);
      logging = 1'b0;
      #100 presetn = 1'b1;
      link_up;
      repeat (60) @(posedge clk);

      noise_count = 0;
      if (performed > 1) begin
        $sformat(message, "edge %0d group %0d: %0d accesses performed for one write", edge_index, group, performed);
        fail(message);
      end
      if (performed == 1 && !(performed_write && performed_address == NOISE[11:2] && performed_wdata == NOISE_NEW)) begin
        $sformat(message, "edge %0d group %0d: the core performed %0s of %h with %h in place of the NOISE write",
                 edge_index, group, performed_write ? "a write" : "a read", {performed_address, 2'b00}, performed_wdata);
        fail(message);
      end

      // the same at the ports: NOISE old or new, and no second SWAP waiting
      transfer(1'b0, NOISE, 32'd0);
      if (read_error || (read_data != NOISE_RESET && read_data != NOISE_NEW)) begin
        $sformat(message, "edge %0d group %0d: NOISE reads %h (error %0d)", edge_index, group, read_data, read_error);
        fail(message);
      end
      transfer(1'b0, STATUS, 32'd0);
      if (read_error || read_data[2]) begin
        $sformat(message, "edge %0d group %0d: STATUS reads %h, a second SWAP is waiting", edge_index, group, read_data);
        fail(message);
      end
      $display("trial edge %0d group %0d: %0d accesses performed, NOISE %h", edge_index, group, performed,
               dut.u_regs.noise);
    end
  endtask

  // input of the access register, which must change only at clk edges
  time last_clk_edge = 0;
  reg watch_request = 1'b0;
  integer request_misses = 0;

  always @(posedge clk) begin
    last_clk_edge = $time;
  end

  always @(dut.u_apb_core.request) begin
    if (watch_request && $time != last_clk_edge) begin
      $display("APB RESET FAIL: the access register's input changed at %0t ps, %0t ps after a clk edge",
               $time, $time - last_clk_edge);
      request_misses = request_misses + 1;
    end
  end

  // rst_n falls just before the edge at which the core decodes a window write
  task rst_n_trial(input integer word);
    begin
      trials = trials + 1;
      reset_both;
      watch_request = 1'b1;
      fork
        transfer(1'b1, WINDOW + 4 * word, 32'h5a5a0000 + word);
        begin
          @(posedge clk) #1;
          while (dut.u_apb_core.req_sync === dut.u_apb_core.req_copy) begin
            @(posedge clk) #1;
          end
          #(CLK_PERIOD - SKEW - 1);
          rst_n = 1'b0;
        end
      join
      repeat (20) @(posedge clk);
      watch_request = 1'b0;
      $display("trial rst_n before the decoding edge, word %0d: transfer error %0d", word, read_error);
    end
  endtask

  integer edge_index;
  integer group;

  initial begin
    for (edge_index = 1; edge_index <= 3; edge_index = edge_index + 1) begin
      for (group = HOLD_NONE; group <= HOLD_TOGGLE; group = group + 1) begin
        presetn_trial(edge_index, group);
      end
    end
    rst_n_trial(3);
    rst_n_trial(7);
    failures = failures + request_misses;
    if (failures == 0) begin
      $display("APB RESET PASS: %0d trials", trials);
    end else begin
      $display("APB RESET FAIL: %0d misses in %0d trials", failures, trials);
    end
    $finish;
  end

endmodule
