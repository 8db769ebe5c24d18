// Accumulator pair

module sad_slots (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [1:0]           row_valid,
  input  logic [1:0]           row_first,
  input  logic [1:0]           row_last,
  input  logic [1:0][7:0][7:0] difference,
  input  logic [15:0]          row_threshold,
  input  logic [13:0]          best_sad,
  output logic [1:0]           done,
  output logic [1:0][13:0]     sad,
  output logic [1:0]           below_threshold,
  output logic [1:0]           below_best
);

  // Connect one accumulator a slot as occlusion_filler does
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    sad_accumulator u_sad_accumulator (
      .clk,
      .rst_n,
      .test_enable,
      .row_valid            (row_valid[slot]),
      .row_first            (row_first[slot]),
      .row_last             (row_last[slot]),
      .difference           (difference[slot]),
      .row_threshold,
      .best_sad,
      .done                 (done[slot]),
      .sad                  (sad[slot]),
      .below_threshold      (below_threshold[slot]),
      .below_best           (below_best[slot])
    );
  end

endmodule
