// Sequential cells of the kit for zero-delay and SDF simulation. The kit's models are built on UDP tables, which
// Verilator does not read, and on the delayed_* nets of $setuphold, which stay undriven without timing checks.
// The flip-flops start from Q = 0, as the RTL's registers do under Verilator.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  initial QN = 1'b1;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

  specify
    (posedge CLK => (QN +: D)) = 0;
  endspecify
endmodule

// SETN wins over RESETN, as clear_preset_var1 of the Liberty view says
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  initial QN = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

  specify
    (posedge CLK => (QN +: D)) = 0;
    (negedge RESETN => (QN +: 1'b1)) = 0;
    (negedge SETN => (QN +: 1'b0)) = 0;
  endspecify
endmodule

// the project's clock gate with a path for SDF, used where models/ICGx2_ASAP7_75t_SL.v is not given
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  initial enable_latch = 1'b0;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

  specify
    (CLK => GCLK) = 0;
  endspecify
endmodule
