module cpr_phase_min (
  clk,
  rst_n,
  window_sum,
  centre_valid,
  res_valid,
  res_metric,
  res_phase
);

  `include "cpr_config.vh"

  localparam integer PHASE_BITS = $clog2(PHASES_PER_TILE);

  input  wire                          clk;
  input  wire                          rst_n;
  input  wire [15*PHASES_PER_TILE-1:0] window_sum;
  input  wire                          centre_valid;
  output reg                           res_valid;
  output reg  [14:0]                   res_metric;
  output reg  [PHASE_BITS-1:0]         res_phase;

  // pairwise tournament, the left entry always holds the lower phases
  reg     [15*PHASES_PER_TILE-1:0]         candidate_metric;
  reg     [PHASE_BITS*PHASES_PER_TILE-1:0] candidate_phase;
  integer                                  span;
  integer                                  left;

  always @* begin
    candidate_metric = window_sum;
    for (left = 0; left < PHASES_PER_TILE; left = left + 1) begin
      candidate_phase[PHASE_BITS*left +: PHASE_BITS] = left[PHASE_BITS-1:0];
    end
    for (span = 1; span < PHASES_PER_TILE; span = 2 * span) begin
      for (left = 0; left + span < PHASES_PER_TILE; left = left + 2 * span) begin
        // strict compare keeps the lower phase on a tie
        if (candidate_metric[15*(left+span) +: 15] < candidate_metric[15*left +: 15]) begin
          candidate_metric[15*left +: 15] = candidate_metric[15*(left+span) +: 15];
          candidate_phase[PHASE_BITS*left +: PHASE_BITS] = candidate_phase[PHASE_BITS*(left+span) +: PHASE_BITS];
        end
      end
    end
  end

  always @(posedge clk) begin
    res_metric <= candidate_metric[14:0];
    res_phase <= candidate_phase[PHASE_BITS-1:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= centre_valid;
    end
  end

endmodule
