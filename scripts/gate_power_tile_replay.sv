`timescale 1ps/1ps

module gate_power_tile_replay;

  logic clk = 1'b0;
  logic rst_n;
  logic [2:0] tile_index;
  logic srch_valid;
  logic srch_swap;
  logic [23:0] srch_data;
  logic rw_wen;
  logic [3:0] rw_addr;
  logic [9:0] rw_data;
  logic scan_en;
  logic [3:0] scan_in;
  wire res_valid;
  wire [14:0] res_metric;
  wire [1:0] res_phase;
  wire [3:0] scan_out;

  cpr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .srch_valid(srch_valid),
    .srch_swap(srch_swap),
    .srch_data(srch_data),
    .rw_wen(rw_wen),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .res_valid(res_valid),
    .res_metric(res_metric),
    .res_phase(res_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [17:0] response = {res_valid, res_metric, res_phase};

  string prefix;
  string dump;
  string sdf;
  longint start_at;
  longint stop_at;
  longint input_delay;
  longint half_period;
  integer stimulus_file;
  integer response_file;
  longint compared = 0;
  longint mismatches = 0;

  task automatic stop(input string message);
    $display("TILE_REPLAY FAIL %s", message);
    $finish;
  endtask

  // The inputs follow the clock by input_delay, as from a register of the top, so that the tile's own clock tree
  // does not turn them into hold misses once delays are annotated.
  initial begin
    longint at;
    logic [50:0] value;
    if (!$value$plusargs("record=%s", prefix) || !$value$plusargs("dump=%s", dump)
        || !$value$plusargs("start_ps=%d", start_at) || !$value$plusargs("stop_ps=%d", stop_at)
        || !$value$plusargs("input_delay_ps=%d", input_delay) || !$value$plusargs("half_period_ps=%d", half_period))
      stop("give +record, +dump, +start_ps, +stop_ps, +input_delay_ps and +half_period_ps");
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
      $display("TILE_REPLAY sdf %s", sdf);
    end
    stimulus_file = $fopen({prefix, ".stim"}, "r");
    response_file = $fopen({prefix, ".resp"}, "r");
    if (stimulus_file == 0 || response_file == 0)
      stop({"cannot read ", prefix, ".stim or .resp"});
    fork
      begin
        #(start_at);
        $dumpfile(dump);
        $dumpvars(1, dut);
      end
      begin
        while ($fscanf(stimulus_file, "%d %h\n", at, value) == 2 && at <= stop_at) begin
          if (at > $time)
            #(at - $time);
          clk = value[50];
          {rst_n, tile_index, srch_valid, srch_swap, srch_data, rw_wen, rw_addr, rw_data, scan_en, scan_in}
            <= #(input_delay) value[49:0];
        end
      end
    join
    #(stop_at - $time);
    $display("TILE_REPLAY stop %0d ps, %0d responses compared, %0d mismatches", stop_at, compared, mismatches);
    if (compared == 0)
      stop("no response compared");
    else if (mismatches != 0)
      stop("the replay does not reproduce the recorded outputs");
    $display("TILE_REPLAY PASS");
    $finish;
  end

  // Each recorded output is compared just before the next rising edge, where the delayed outputs have settled.
  always @(negedge clk) begin
    longint at;
    logic [17:0] expected;
    if ($fscanf(response_file, "%d %h\n", at, expected) != 2)
      stop("the response record ends early");
    else if (at != $time)
      stop($sformatf("response recorded at %0d ps, replayed at %0d ps", at, $time));
    else begin
      #(half_period - 1);
      compared++;
      if (response !== expected) begin
        mismatches++;
        if (mismatches <= 5)
          $display("mismatch at %0d ps: recorded %h, replayed %h", at, expected, response);
      end
    end
  end

endmodule
