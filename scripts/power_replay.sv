module cpr_power_replay;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic in_valid;
  logic in_frame;
  logic [127:0] in_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_en;
  logic [7:0] scan_in;
  wire out_valid;
  wire out_frame;
  wire [127:0] out_soft;
  wire [47:0] out_hard;
  wire [6:0] out_phase;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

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

  wire [226:0] response = {out_valid, out_frame, out_soft, out_hard, out_phase, apb_prdata, apb_pready, apb_pslverr,
                           scan_out};

  // The RTL ties scan_out low, and the netlists drive it from the last flip-flop of each scan chain.
  bit skip_scan_out = 1'b0;
  wire [226:0] compared_bits = skip_scan_out ? {{219{1'b1}}, 8'h00} : {227{1'b1}};

  string prefix;
  string dump;
  longint stop_at;
  integer stimulus_file;
  integer response_file;
  longint compared;
  longint mismatches;

  bit failed = 1'b0;

  task automatic stop(input string message);
    failed = 1'b1;
    $display("POWER_REPLAY FAIL %s", message);
    $finish;
  endtask

  // stimulus in recorded order, each change at its own time
  initial begin
    longint at;
    logic [189:0] value;
    compared = 0;
    mismatches = 0;
    skip_scan_out = $test$plusargs("skip_scan_out");
    if (skip_scan_out)
      $display("POWER_REPLAY scan_out not compared");
    if (!$value$plusargs("record=%s", prefix))
      stop("no +record=PREFIX");
    else if (!$value$plusargs("dump=%s", dump))
      stop("no +dump=FILE");
    else if (!$value$plusargs("stop_ps=%d", stop_at) || stop_at <= 0)
      stop("no +stop_ps=TIME");
    else begin
      stimulus_file = $fopen({prefix, ".stim"}, "r");
      response_file = $fopen({prefix, ".resp"}, "r");
      if (stimulus_file == 0 || response_file == 0)
        stop({"cannot read ", prefix, ".stim or .resp"});
      else begin
        $dumpfile(dump);
        $dumpvars(0, dut);
        while ($fscanf(stimulus_file, "%d %h\n", at, value) == 2 && at <= stop_at) begin
          if (at > $time)
            #(at - $time);
          {clk, pclk, rst_n, presetn, in_valid, in_frame, in_data, apb_psel, apb_penable, apb_pwrite, apb_paddr,
           apb_pwdata, scan_en, scan_in} = value;
        end
        #(stop_at - $time);
        $display("POWER_REPLAY stop %0d ps, %0d responses compared, %0d mismatches", stop_at, compared, mismatches);
        if (compared == 0)
          stop("no response compared");
        else if (mismatches != 0)
          stop("the replay does not reproduce the recorded outputs");
        else if (!failed) begin
          $display("POWER_REPLAY PASS");
          $finish;
        end
      end
    end
  end

  // the recorded outputs, compared where the bench sampled them
  always @(negedge clk) begin
    longint at;
    logic [226:0] expected;
    if ($fscanf(response_file, "%d %h\n", at, expected) != 2)
      stop("the response record ends early");
    else if (at != $time)
      stop($sformatf("response recorded at %0d ps, replayed at %0d ps", at, $time));
    else begin
      compared++;
      if ((response & compared_bits) !== (expected & compared_bits)) begin
        mismatches++;
        if (mismatches <= 5)
          $display("mismatch at %0d ps: recorded %h, replayed %h", at, expected, response);
      end
    end
  end

endmodule
