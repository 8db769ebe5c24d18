// Block SAD accumulator

module sad_accumulator (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           row_valid,
  input  logic           row_first,
  input  logic           row_last,
  input  logic [7:0][7:0] difference,
  input  logic [15:0]    row_threshold,
  input  logic [13:0]    best_sad,
  output logic           done,
  output logic [13:0]    sad,
  output logic           below_threshold,
  output logic           below_best
);

  logic [3:0][8:0] pair_sum;
  logic [10:0] row_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] threshold_margin;
  logic [14:0] best_margin;
  // verilator lint_on UNUSEDSIGNAL

  logic        v1_valid;
  logic        v1_first;
  logic        v1_last;
  logic        v2_valid;
  logic        v2_first;
  logic        v2_last;
  logic        v3_valid;
  logic        v3_first;
  logic        v3_last;
  logic [3:0][8:0] v3_pair_sum;
  logic        v4_valid;
  logic        v4_first;
  logic        v4_last;
  logic [10:0] v4_row_sum;
  logic [13:0] v5_sad;
  logic        sad_clk;

  // Follow the read rows through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
      v1_first <= 1'b0;
      v1_last <= 1'b0;
      v2_valid <= 1'b0;
      v2_first <= 1'b0;
      v2_last <= 1'b0;
      v3_valid <= 1'b0;
      v3_first <= 1'b0;
      v3_last <= 1'b0;
      v4_valid <= 1'b0;
      v4_first <= 1'b0;
      v4_last <= 1'b0;
    end else begin
      v1_valid <= row_valid;
      v1_first <= row_first;
      v1_last <= row_last;
      v2_valid <= v1_valid;
      v2_first <= v1_first;
      v2_last <= v1_last;
      v3_valid <= v2_valid;
      v3_first <= v2_first;
      v3_last <= v2_last;
      v4_valid <= v3_valid;
      v4_first <= v3_first;
      v4_last <= v3_last;
    end
  end

  // Add neighbouring lanes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_sum[k] = {1'b0, difference[2*k]} + {1'b0, difference[2*k+1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3_pair_sum <= '0;
    end else begin
      v3_pair_sum <= pair_sum;
    end
  end

  // Sum the row
  assign row_sum = {2'b00, v3_pair_sum[0]} + {2'b00, v3_pair_sum[1]} + {2'b00, v3_pair_sum[2]} + {2'b00, v3_pair_sum[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v4_row_sum <= '0;
    end else begin
      v4_row_sum <= row_sum;
    end
  end

  // Accumulate over the block
  // The first read row only primes the vertical pass, so its sum is dropped
  // and the accumulator starts from zero.
  assign sad = v5_sad + {3'b000, v4_row_sum};

  clock_gate u_sad_gate (
    .clk,
    .enable     (v4_valid),
    .test_enable,
    .gated_clk  (sad_clk)
  );

  always_ff @(posedge sad_clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_sad <= '0;
    end else begin
      v5_sad <= v4_first ? 14'd0 : sad;
    end
  end

  // Compare the block total
  // best_sad changes only on a verdict of the other slot, which is at least
  // nine cycles away from this slot's last row, so it is stable here.
  assign threshold_margin = {3'b000, v5_sad} + {6'd0, v4_row_sum} - {1'b0, row_threshold};
  assign best_margin = {1'b0, v5_sad} + {4'd0, v4_row_sum} - {1'b0, best_sad};

  assign below_threshold = threshold_margin[16];
  assign below_best = best_margin[14];
  assign done = v4_valid && v4_last;

endmodule
