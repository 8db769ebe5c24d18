// Fill decision and write-back

module fill_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        row_start,
  input  logic        proc_start,
  input  logic        proc_active,
  input  logic [8:0]  proc_base,
  input  logic [7:0]  proc_labelled,

  input  logic        verdict_valid,
  input  logic [13:0] verdict_sad,
  input  logic        verdict_best,
  input  logic [21:0] verdict_vector,
  input  logic [7:0]  verdict_column,
  input  logic        verdict_side,
  input  logic        verdict_first,
  input  logic        verdict_last,
  input  logic        verdict_cancelled,
  input  logic        verdict_held,
  input  logic [21:0] verdict_fallback,
  input  logic        verdict_fallback_found,
  input  logic        commit,
  input  logic        drop,
  input  logic        commit_late,

  input  logic        decision_valid,
  input  logic [7:0]  decision_column,
  input  logic        decision_side,
  input  logic [21:0] decision_vector,
  input  logic        decision_fallback_found,
  output logic        decision_ready,

  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_grant,

  output logic [10:0] st_row_candidates,
  output logic [7:0]  st_row_fallbacks,
  output logic [7:0]  st_row_overruns,
  output logic [15:0] st_row_time
);

  localparam logic [1:0] SOURCE_VERIFIED = 2'd1;
  localparam logic [1:0] SOURCE_FALLBACK = 2'd2;
  localparam logic [1:0] SOURCE_OWN = 2'd3;

  // Verdict stage, the verdict with its queue entry
  logic        taken;
  logic        taken_best;
  logic        taken_first;
  logic        taken_held;
  logic        taken_last;
  logic        taken_side;
  logic [3:0]  taken_quality;
  logic [21:0] taken_vector;
  logic [7:0]  taken_column;
  logic [21:0] taken_fallback;
  logic        taken_fallback_found;

  logic        have_best;
  logic [21:0] best_vector;
  logic [3:0]  best_quality;
  logic        have_best_next;
  logic [21:0] best_vector_next;
  logic [3:0]  best_quality_next;

  // Block committed after its last verdict
  logic        late;
  logic [7:0]  late_column;
  logic        late_side;
  logic [21:0] late_fallback;
  logic        late_fallback_found;
  logic        late_clk;

  logic        verdict_decides;
  logic        block_decides;
  logic        decide_side;
  logic [7:0]  decide_column;
  logic [21:0] decide_fallback;
  logic        decide_fallback_found;
  logic [31:0] verdict_entry;
  logic        verdict_fallback_taken;
  logic        search_decides;
  logic [31:0] search_entry;

  // Pending write-backs, one from the verdicts and one from the search
  logic        verdict_pending;
  logic [1:0]  verdict_write_bank;
  logic [8:0]  verdict_write_address;
  logic [31:0] verdict_write_data;
  logic        search_pending;
  logic [1:0]  search_write_bank;
  logic [8:0]  search_write_address;
  logic [31:0] search_write_data;

  // Verdicts of a block that its end may still drop
  logic        confirm;
  logic        discard;
  logic [3:0]  held_count;
  logic [3:0]  held_next;
  logic [3:0]  confirmed;
  logic        held_clk;

  logic        processing;
  logic        row_filled;
  logic [10:0] verified;
  logic [7:0]  fallbacks;
  logic [7:0]  remaining;
  logic [15:0] time_count;
  logic [10:0] verified_next;
  logic [7:0]  fallbacks_next;
  logic [1:0]  decided_now;
  logic [7:0]  remaining_next;
  logic        row_complete;

  logic        best_clk;
  logic        verdict_write_clk;
  logic        search_write_clk;
  logic        count_time;
  logic        time_clk;
  logic        status_load;
  logic        status_clk;

  // Capture the verdict with its entry
  // Cancelled verdicts belong to a row that has already been cut off. A verdict in
  // the row start cycle is dropped too, so every decision counted in the row's
  // status is also written back before the output reads reach it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_best <= 1'b0;
      taken_first <= 1'b0;
      taken_held <= 1'b0;
      taken_last <= 1'b0;
      taken_side <= 1'b0;
      taken_quality <= '0;
      taken_vector <= '0;
      taken_column <= '0;
      taken_fallback <= '0;
      taken_fallback_found <= 1'b0;
    end else begin
      taken <= verdict_valid && !verdict_cancelled && !row_start;
      taken_best <= verdict_best;
      taken_first <= verdict_first;
      taken_held <= verdict_held;
      taken_last <= verdict_last;
      taken_side <= verdict_side;
      taken_quality <= verdict_sad[13:10] != 4'd0 ? 4'd15 : verdict_sad[9:6];
      taken_vector <= verdict_vector;
      taken_column <= verdict_column;
      taken_fallback <= verdict_fallback;
      taken_fallback_found <= verdict_fallback_found;
    end
  end

  // Keep the block that its commit reports late
  // Its search has ended, so the next verdict belongs to a later block and comes
  // long after this one is decided.
  clock_gate u_late_gate (
    .clk,
    .enable     (commit_late),
    .test_enable,
    .gated_clk  (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_column <= '0;
      late_side <= 1'b0;
      late_fallback <= '0;
      late_fallback_found <= 1'b0;
    end else begin
      late_column <= decision_column;
      late_side <= decision_side;
      late_fallback <= decision_vector;
      late_fallback_found <= decision_fallback_found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= commit_late && !row_start;
    end
  end

  // Track the best passing candidate of the block
  assign have_best_next = (taken && taken_best) || (have_best && !(taken && taken_first));
  assign best_vector_next = taken && taken_best ? taken_vector : best_vector;
  assign best_quality_next = taken && taken_best ? taken_quality : best_quality;

  clock_gate u_best_gate (
    .clk,
    .enable     (taken),
    .test_enable,
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_best <= 1'b0;
      best_vector <= '0;
      best_quality <= '0;
    end else begin
      have_best <= have_best_next;
      best_vector <= best_vector_next;
      best_quality <= best_quality_next;
    end
  end

  // Decide a verified block at its last verdict, or after a late commit
  assign verdict_decides = taken && taken_last;
  assign block_decides = verdict_decides || late;
  assign decide_side = late ? late_side : taken_side;
  assign decide_column = late ? late_column : taken_column;
  assign decide_fallback = late ? late_fallback : taken_fallback;
  assign decide_fallback_found = late ? late_fallback_found : taken_fallback_found;
  assign verdict_fallback_taken = !have_best_next && decide_fallback_found;

  always_comb begin
    if (have_best_next) begin
      verdict_entry = {best_vector_next, 2'b00, decide_side, !decide_side, SOURCE_VERIFIED, best_quality_next};
    end else if (decide_fallback_found) begin
      verdict_entry = {decide_fallback, 2'b00, decide_side, !decide_side, SOURCE_FALLBACK, 4'd0};
    end else begin
      verdict_entry = {decide_fallback, 2'b00, decide_side, !decide_side, SOURCE_OWN, 4'd0};
    end
  end

  // Take a block decided by the search alone
  assign decision_ready = !search_pending;
  assign search_decides = decision_valid && !search_pending;
  assign search_entry = {decision_vector, 2'b00, decision_side, !decision_side,
                         decision_fallback_found ? SOURCE_FALLBACK : SOURCE_OWN, 4'd0};

  // Queue the write-backs
  // Verdict decisions are at least nine cycles apart and a write waits at most one
  // cycle for the output read, so one register per source is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_pending <= 1'b0;
      search_pending <= 1'b0;
    end else begin
      if (block_decides) begin
        verdict_pending <= 1'b1;
      end else if (write_grant && verdict_pending) begin
        verdict_pending <= 1'b0;
      end
      if (search_decides) begin
        search_pending <= 1'b1;
      end else if (write_grant && !verdict_pending) begin
        search_pending <= 1'b0;
      end
    end
  end

  clock_gate u_verdict_write_gate (
    .clk,
    .enable     (block_decides),
    .test_enable,
    .gated_clk  (verdict_write_clk)
  );

  always_ff @(posedge verdict_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_write_bank <= '0;
      verdict_write_address <= '0;
      verdict_write_data <= '0;
    end else begin
      verdict_write_bank <= decide_column[1:0];
      verdict_write_address <= proc_base + {3'd0, decide_column[7:2]};
      verdict_write_data <= verdict_entry;
    end
  end

  clock_gate u_search_write_gate (
    .clk,
    .enable     (search_decides),
    .test_enable,
    .gated_clk  (search_write_clk)
  );

  always_ff @(posedge search_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_write_bank <= '0;
      search_write_address <= '0;
      search_write_data <= '0;
    end else begin
      search_write_bank <= decision_column[1:0];
      search_write_address <= proc_base + {3'd0, decision_column[7:2]};
      search_write_data <= search_entry;
    end
  end

  assign write_valid = verdict_pending || search_pending;
  assign write_bank = verdict_pending ? verdict_write_bank : search_write_bank;
  assign write_address = verdict_pending ? verdict_write_address : search_write_address;
  assign write_data = verdict_pending ? verdict_write_data : search_write_data;

  // Count a held verdict only when its block's end confirms it
  // The end's commit or drop is taken with the verdicts of the same cycle, which
  // the queue still held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm <= 1'b0;
      discard <= 1'b0;
    end else begin
      confirm <= commit && !row_start;
      discard <= drop || row_start;
    end
  end

  assign held_next = held_count + {3'd0, taken && taken_held};
  assign confirmed = confirm ? held_next : 4'd0;

  clock_gate u_held_gate (
    .clk,
    .enable     ((taken && taken_held) || confirm || discard),
    .test_enable,
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (confirm || discard) begin
      held_count <= '0;
    end else begin
      held_count <= held_next;
    end
  end

  // Count the row
  assign verified_next = verified + {10'd0, taken && !taken_held} + {7'd0, confirmed};
  assign fallbacks_next = fallbacks + {7'd0, block_decides && verdict_fallback_taken}
                          + {7'd0, search_decides && decision_fallback_found};
  assign decided_now = {1'b0, block_decides} + {1'b0, search_decides};
  assign remaining_next = remaining - {6'd0, decided_now};
  assign row_complete = processing && row_filled && decided_now != 2'd0 && remaining == {6'd0, decided_now};

  // Count down the undecided labelled blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verified <= '0;
      fallbacks <= '0;
      remaining <= '0;
    end else if (proc_start) begin
      verified <= '0;
      fallbacks <= '0;
      remaining <= proc_labelled;
    end else begin
      verified <= verified_next;
      fallbacks <= fallbacks_next;
      remaining <= remaining_next;
    end
  end

  // Time the row from its row start
  assign count_time = row_start || time_count != '1;

  clock_gate u_time_gate (
    .clk,
    .enable     (count_time),
    .test_enable,
    .gated_clk  (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (row_start) begin
      time_count <= 16'd1;
    end else begin
      time_count <= time_count + 16'd1;
    end
  end

  // Latch the status when the row's processing ends
  // A row ends at its last decision or, at the latest, at the next row start. A row
  // that passes through reports zeros at that row start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing <= 1'b0;
      row_filled <= 1'b0;
    end else if (row_start) begin
      processing <= 1'b0;
    end else if (proc_start) begin
      row_filled <= proc_active;
      if (proc_active && proc_labelled == 8'd0) begin
        processing <= 1'b0;
      end else begin
        processing <= 1'b1;
      end
    end else if (row_complete) begin
      processing <= 1'b0;
    end
  end

  assign status_load = row_start ? processing
                     : proc_start ? proc_active && proc_labelled == 8'd0
                     : row_complete;

  clock_gate u_status_gate (
    .clk,
    .enable     (status_load),
    .test_enable,
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_row_candidates <= '0;
      st_row_fallbacks <= '0;
      st_row_overruns <= '0;
      st_row_time <= '0;
    end else if (row_start) begin
      st_row_candidates <= row_filled ? verified_next : 11'd0;
      st_row_fallbacks <= row_filled ? fallbacks_next : 8'd0;
      st_row_overruns <= row_filled ? remaining_next : 8'd0;
      st_row_time <= row_filled ? time_count : 16'd0;
    end else if (proc_start) begin
      st_row_candidates <= '0;
      st_row_fallbacks <= '0;
      st_row_overruns <= '0;
      st_row_time <= '0;
    end else begin
      st_row_candidates <= verified_next;
      st_row_fallbacks <= fallbacks_next;
      st_row_overruns <= '0;
      st_row_time <= time_count;
    end
  end

endmodule
