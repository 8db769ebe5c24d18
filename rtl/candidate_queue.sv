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
  input  logic        commit,
  input  logic [21:0] commit_fallback,
  input  logic        commit_fallback_found,
  input  logic        drop,
  output logic [4:0]  queue_free,

  output logic        request_available,
  output logic [21:0] request_vector,
  output logic [7:0]  request_column,
  output logic        request_side,
  output logic        request_first,
  input  logic        request_take,

  input  logic        verdict_valid,
  output logic [21:0] verdict_vector,
  output logic [7:0]  verdict_column,
  output logic        verdict_side,
  output logic        verdict_first,
  output logic        verdict_last,
  output logic        verdict_cancelled,
  output logic [21:0] verdict_fallback,
  output logic        verdict_fallback_found
);

  localparam int DEPTH = 16;

  // Pointers carry a wrap bit. In queue order: free (oldest awaiting a verdict),
  // issue (next to request), commit (end of committed blocks), tail (end of the
  // block still being searched).
  logic [4:0] free_pointer;
  logic [4:0] issue_pointer;
  logic [4:0] commit_pointer;
  logic [4:0] tail_pointer;
  logic [3:0] last_index;

  logic [21:0]      vector [DEPTH];
  logic [7:0]       column [DEPTH];
  logic [DEPTH-1:0] side;
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] cancelled;
  logic [21:0]      fallback [DEPTH];
  logic [DEPTH-1:0] fallback_found;

  assign queue_free = 5'd16 - (tail_pointer - free_pointer);
  assign last_index = tail_pointer[3:0] - 4'd1;

  // Move the pointers
  // At a row start every unrequested entry is dropped. Requested ones stay until
  // their verdicts return, and are marked cancelled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      if (verdict_valid) begin
        free_pointer <= free_pointer + 5'd1;
      end
      if (request_take) begin
        issue_pointer <= issue_pointer + 5'd1;
      end
      if (row_start) begin
        commit_pointer <= issue_pointer;
        tail_pointer <= issue_pointer;
      end else if (commit) begin
        commit_pointer <= tail_pointer;
      end else if (drop) begin
        tail_pointer <= commit_pointer;
      end else if (push_valid) begin
        tail_pointer <= tail_pointer + 5'd1;
      end
    end
  end

  // Write entries
  // A push in the row start cycle lands beyond the new tail and is never read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side <= '0;
      first <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        vector[index] <= '0;
        column[index] <= '0;
      end
    end else if (push_valid) begin
      vector[tail_pointer[3:0]] <= push_vector;
      column[tail_pointer[3:0]] <= push_column;
      side[tail_pointer[3:0]] <= push_side;
      first[tail_pointer[3:0]] <= push_first;
    end
  end

  // Mark the block's last entry and its fallback at the commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      fallback_found <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        fallback[index] <= '0;
      end
    end else if (commit) begin
      last[last_index] <= 1'b1;
      fallback[last_index] <= commit_fallback;
      fallback_found[last_index] <= commit_fallback_found;
    end else if (push_valid) begin
      last[tail_pointer[3:0]] <= 1'b0;
    end
  end

  // Cancel every requested entry at a row start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled <= '0;
    end else if (row_start) begin
      cancelled <= '1;
    end else if (push_valid) begin
      cancelled[tail_pointer[3:0]] <= 1'b0;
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
  assign verdict_fallback = fallback[free_pointer[3:0]];
  assign verdict_fallback_found = fallback_found[free_pointer[3:0]];

endmodule
