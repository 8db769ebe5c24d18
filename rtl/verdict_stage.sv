// Candidate verdict

module verdict_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       done,
  input  logic [1:0][13:0] sad,
  input  logic [1:0]       below_threshold,
  input  logic [1:0]       below_best,
  input  logic [1:0]       slot_first,
  output logic [13:0]      best_sad,
  output logic             verdict_valid,
  output logic [13:0]      verdict_sad,
  output logic             verdict_best
);

  logic        slot;
  logic        pass;
  logic        best;
  logic        load;
  logic        verdict_clk;

  logic        v5_valid;
  logic [13:0] v5_sad;
  logic        v5_best;
  logic [13:0] v5_best_sad;
  logic        v5_best_valid;

  // Select the slot that finished
  // The two slots finish at least nine cycles apart, so at most one done is
  // high and verdicts leave in issue order.
  assign slot = done[1];
  assign pass = below_threshold[slot];
  assign best = pass && (slot_first[slot] || !v5_best_valid || below_best[slot]);
  assign load = |done;

  // Clock the verdict registers only in a cycle with a finished candidate
  clock_gate u_verdict_gate (
    .clk,
    .enable     (load),
    .test_enable,
    .gated_clk  (verdict_clk)
  );

  // Register the verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_valid <= 1'b0;
    end else begin
      v5_valid <= load;
    end
  end

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_sad <= '0;
      v5_best <= 1'b0;
    end else begin
      v5_sad <= sad[slot];
      v5_best <= best;
    end
  end

  // Track the lowest passing SAD of the block
  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_best_sad <= '0;
      v5_best_valid <= 1'b0;
    end else begin
      if (best) begin
        v5_best_sad <= sad[slot];
        v5_best_valid <= 1'b1;
      end else if (slot_first[slot]) begin
        v5_best_valid <= 1'b0;
      end
    end
  end

  assign best_sad = v5_best_sad;
  assign verdict_valid = v5_valid;
  assign verdict_sad = v5_sad;
  assign verdict_best = v5_best;

endmodule
