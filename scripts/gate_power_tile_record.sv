module gate_power_tile_record;

  timeunit 1ps;
  timeprecision 1ps;

  cpr_power_replay replay ();

  wire [50:0] stimulus = {replay.dut.u_tile_0.clk, replay.dut.u_tile_0.rst_n, replay.dut.u_tile_0.tile_index,
                          replay.dut.u_tile_0.srch_valid, replay.dut.u_tile_0.srch_swap, replay.dut.u_tile_0.srch_data,
                          replay.dut.u_tile_0.rw_wen, replay.dut.u_tile_0.rw_addr, replay.dut.u_tile_0.rw_data,
                          replay.dut.u_tile_0.scan_en, replay.dut.u_tile_0.scan_in};
  wire [17:0] response = {replay.dut.u_tile_0.res_valid, replay.dut.u_tile_0.res_metric,
                          replay.dut.u_tile_0.res_phase};

  integer stimulus_file;
  integer response_file;
  string prefix;

  initial begin
    if (!$value$plusargs("tile_record=%s", prefix)) begin
      $display("TILE_RECORD FAIL no +tile_record=PREFIX");
      $finish;
    end else begin
      stimulus_file = $fopen({prefix, ".stim"}, "w");
      response_file = $fopen({prefix, ".resp"}, "w");
      if (stimulus_file == 0 || response_file == 0) begin
        $display("TILE_RECORD FAIL cannot write %s.stim or %s.resp", prefix, prefix);
        $finish;
      end
    end
  end

  always @(stimulus)
    $fwrite(stimulus_file, "%0d %h\n", $time, stimulus);

  always @(negedge replay.dut.u_tile_0.clk)
    $fwrite(response_file, "%0d %h\n", $time, response);

  final begin
    $fclose(stimulus_file);
    $fclose(response_file);
  end

endmodule
