// Candidate queue

module candidate_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        row_start,

  input  logic        push_valid,
  input  logic        push_first,
  input  logic [21:0] push_vector,
  input  logic [7:0]  push_column,
  input  logic        push_side,
  input  logic        push_commit,
  input  logic        push_tentative,
  input  logic        commit,
  input  logic [21:0] commit_fallback,
  input  logic        commit_fallback_found,
  input  logic        drop,
  output logic [4:0]  queue_free,
  output logic        commit_late,

  output logic        request_available,
  output logic [21:0] request_vector,
  output logic [7:0]  request_column,
  output logic        request_side,
  output logic        request_first,
  output logic        request_drop,
  input  logic        request_take,

  input  logic        verdict_valid,
  output logic [21:0] verdict_vector,
  output logic [7:0]  verdict_column,
  output logic        verdict_side,
  output logic        verdict_first,
  output logic        verdict_last,
  output logic        verdict_cancelled,
  output logic        verdict_held,
  output logic [21:0] verdict_fallback,
  output logic        verdict_fallback_found
);

  localparam int DEPTH = 16;

  // Pointers carry a wrap bit. In queue order: free (oldest awaiting a verdict),
  // issue (next to request), open (first entry that the block still being
  // searched may drop), commit (end of the entries that may be requested), tail
  // (end of the block still being searched).
  // A block that the budget cannot drop commits each entry as it is pushed, so
  // that its requests leave during its search, and open follows commit.
  // Nearer the end of the budget a block commits each entry tentatively while it
  // fits in the budget left, and holds it. Its end confirms the held entries or
  // drops the block: requested entries stay until their verdicts return and are
  // marked cancelled, the others leave the queue.
  logic [4:0] free_pointer;
  logic [4:0] issue_pointer;
  logic [4:0] open_pointer;
  logic [4:0] commit_pointer;
  logic [4:0] tail_pointer;
  logic [4:0] drop_pointer;
  logic [3:0] last_index;

  logic [21:0]      vector [DEPTH];
  logic [7:0]       column [DEPTH];
  logic [DEPTH-1:0] side;
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] cancelled;
  logic [DEPTH-1:0] held;
  logic [21:0]      fallback [DEPTH];
  logic [DEPTH-1:0] fallback_found;

  logic             load_open;
  logic             load_commit;
  logic             load_tail;
  logic             load_held;
  logic             load_last;
  logic             load_cancelled;

  logic             free_clk;
  logic             issue_clk;
  logic             open_clk;
  logic             commit_clk;
  logic             tail_clk;
  logic             last_clk;
  logic             cancelled_clk;
  logic             held_clk;

  assign queue_free = 5'd16 - (tail_pointer - free_pointer);
  assign last_index = tail_pointer[3:0] - 4'd1;

  // Decode the pointer loads
  assign load_open = row_start || commit || drop || (push_valid && push_commit);
  assign load_commit = row_start || commit || drop || (push_valid && (push_commit || push_tentative));
  assign load_tail = row_start || (!commit && (drop || push_valid));

  // A dropped block keeps its requested entries and the one being requested, and
  // loses the rest. The entry at issue is being requested if the block holds it;
  // the patch request port then stops it. With issue at commit, every committed
  // entry of the block was requested. Otherwise none was.
  assign request_drop = drop && held[issue_pointer[3:0]];
  assign drop_pointer = held[issue_pointer[3:0]] || issue_pointer == commit_pointer ? issue_pointer : open_pointer;

  // Move the pointers
  // At a row start every unrequested entry is dropped. Requested ones stay until
  // their verdicts return, and are marked cancelled.
  clock_gate u_free_gate (
    .clk,
    .enable     (verdict_valid),
    .test_enable,
    .gated_clk  (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pointer <= '0;
    end else begin
      free_pointer <= free_pointer + 5'd1;
    end
  end

  clock_gate u_issue_gate (
    .clk,
    .enable     (request_take),
    .test_enable,
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= '0;
    end else begin
      issue_pointer <= issue_pointer + 5'd1;
    end
  end

  clock_gate u_open_gate (
    .clk,
    .enable     (load_open),
    .test_enable,
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pointer <= '0;
    end else if (row_start) begin
      open_pointer <= issue_pointer;
    end else if (commit) begin
      open_pointer <= tail_pointer;
    end else if (drop) begin
      open_pointer <= drop_pointer;
    end else begin
      open_pointer <= tail_pointer + 5'd1;
    end
  end

  clock_gate u_commit_gate (
    .clk,
    .enable     (load_commit),
    .test_enable,
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
    end else if (row_start) begin
      commit_pointer <= issue_pointer;
    end else if (commit) begin
      commit_pointer <= tail_pointer;
    end else if (drop) begin
      commit_pointer <= drop_pointer;
    end else begin
      commit_pointer <= tail_pointer + 5'd1;
    end
  end

  clock_gate u_tail_gate (
    .clk,
    .enable     (load_tail),
    .test_enable,
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pointer <= '0;
    end else if (row_start) begin
      tail_pointer <= issue_pointer;
    end else if (drop) begin
      tail_pointer <= drop_pointer;
    end else begin
      tail_pointer <= tail_pointer + 5'd1;
    end
  end

  // Write entries
  // A push in the row start cycle lands beyond the new tail and is never read.
  for (genvar index = 0; index < DEPTH; index++) begin : entry
    logic        load_entry;
    logic        entry_clk;
    logic [21:0] entry_vector;
    logic [7:0]  entry_column;
    logic        entry_side;
    logic        entry_first;

    assign load_entry = push_valid && tail_pointer[3:0] == 4'(index);

    clock_gate u_entry_gate (
      .clk,
      .enable     (load_entry),
      .test_enable,
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_vector <= '0;
        entry_column <= '0;
        entry_side <= 1'b0;
        entry_first <= 1'b0;
      end else begin
        entry_vector <= push_vector;
        entry_column <= push_column;
        entry_side <= push_side;
        entry_first <= push_first;
      end
    end

    assign vector[index] = entry_vector;
    assign column[index] = entry_column;
    assign side[index] = entry_side;
    assign first[index] = entry_first;
  end

  // Mark the block's last entry and its fallback at the commit
  // A block whose entries were requested during its search can have every verdict
  // before its commit. The commit then reports it late, and the mark goes to a free
  // entry that the next push clears.
  assign commit_late = commit && free_pointer + {4'd0, verdict_valid} == tail_pointer;
  assign load_last = commit || push_valid;

  clock_gate u_last_gate (
    .clk,
    .enable     (load_last),
    .test_enable,
    .gated_clk  (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (commit) begin
      last[last_index] <= 1'b1;
    end else begin
      last[tail_pointer[3:0]] <= 1'b0;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : fallback_entry
    logic        load_fallback;
    logic        fallback_clk;
    logic [21:0] entry_fallback;
    logic        entry_fallback_found;

    assign load_fallback = commit && last_index == 4'(index);

    clock_gate u_fallback_gate (
      .clk,
      .enable     (load_fallback),
      .test_enable,
      .gated_clk  (fallback_clk)
    );

    always_ff @(posedge fallback_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_fallback <= '0;
        entry_fallback_found <= 1'b0;
      end else begin
        entry_fallback <= commit_fallback;
        entry_fallback_found <= commit_fallback_found;
      end
    end

    assign fallback[index] = entry_fallback;
    assign fallback_found[index] = entry_fallback_found;
  end

  // Cancel every requested entry at a row start, and the requested entries of a
  // dropped block
  assign load_cancelled = row_start || drop || push_valid;

  clock_gate u_cancelled_gate (
    .clk,
    .enable     (load_cancelled),
    .test_enable,
    .gated_clk  (cancelled_clk)
  );

  always_ff @(posedge cancelled_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled <= '0;
    end else if (row_start) begin
      cancelled <= '1;
    end else begin
      if (drop) begin
        cancelled <= cancelled | held;
      end
      if (push_valid) begin
        cancelled[tail_pointer[3:0]] <= 1'b0;
      end
    end
  end

  // Hold the tentative entries of the block being searched until its end
  // Only the block being searched has held entries, as each end clears them all.
  assign load_held = row_start || commit || drop || push_valid;

  clock_gate u_held_gate (
    .clk,
    .enable     (load_held),
    .test_enable,
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (row_start || commit || drop) begin
      held <= '0;
    end else begin
      held[tail_pointer[3:0]] <= push_tentative;
    end
  end

  // Read the next entry to request
  assign request_available = issue_pointer != commit_pointer;
  assign request_vector = vector[issue_pointer[3:0]];
  assign request_column = column[issue_pointer[3:0]];
  assign request_side = side[issue_pointer[3:0]];
  assign request_first = first[issue_pointer[3:0]];

  // Read the entry of the verdict
  // Verdicts return in request order and dropped entries never were requested,
  // so the oldest entry awaiting a verdict is always the verdict's own.
  assign verdict_vector = vector[free_pointer[3:0]];
  assign verdict_column = column[free_pointer[3:0]];
  assign verdict_side = side[free_pointer[3:0]];
  assign verdict_first = first[free_pointer[3:0]];
  assign verdict_last = last[free_pointer[3:0]];
  assign verdict_cancelled = cancelled[free_pointer[3:0]];
  assign verdict_held = held[free_pointer[3:0]];
  assign verdict_fallback = fallback[free_pointer[3:0]];
  assign verdict_fallback_found = fallback_found[free_pointer[3:0]];

endmodule
