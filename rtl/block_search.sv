// Block scan, directional search and fallback walk

module block_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         row_start,
  input  logic         proc_start,
  input  logic         proc_active,
  input  logic [3:0]   proc_slot,
  input  logic [8:0]   proc_base,
  input  logic [2:0]   proc_up,
  input  logic [1:0]   proc_down,
  input  logic [79:0]  slot_columns,
  input  logic [11:0]  row_distance,
  input  logic [3:0]   row_steps,
  input  logic [10:0]  row_budget,

  output logic         step_read,
  output logic [1:0]   step_bank,
  output logic [8:0]   step_address,
  input  logic         step_grant,
  output logic         wide_read,
  output logic [8:0]   wide_address,
  input  logic         wide_grant,
  input  logic [127:0] bank_data,

  input  logic [4:0]   queue_free,
  output logic         push_valid,
  output logic         push_first,
  output logic [21:0]  push_vector,
  output logic [7:0]   push_column,
  output logic         push_side,
  output logic         push_commit,
  output logic         push_tentative,
  output logic         commit,
  output logic [21:0]  commit_fallback,
  output logic         commit_fallback_found,
  output logic         drop,

  output logic         decision_valid,
  output logic [7:0]   decision_column,
  output logic         decision_side,
  output logic [21:0]  decision_vector,
  output logic         decision_fallback_found,
  input  logic         decision_ready
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    START,
    AIM,
    LIMIT,
    RUN,
    FINISH
  } state_t;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_SCAN = 2'd1;
  localparam logic [1:0] READ_WALK = 2'd2;
  localparam logic [1:0] READ_STEP = 2'd3;

  localparam logic [5:0] LAST_WORD = 6'd42;
  localparam logic [7:0] LAST_COLUMN = 8'd170;
  localparam logic [3:0] MOST_CANDIDATES = 4'd8;

  function automatic logic [8:0] slot_base(input logic [3:0] slot);
    return 9'(slot) * 9'd43;
  endfunction

  function automatic logic [3:0] slot_move(input logic [3:0] slot, input logic [1:0] offset);
    logic [3:0] moved;
    moved = slot;
    if (offset == 2'b01) begin
      moved = slot == 4'd9 ? 4'd0 : slot + 4'd1;
    end else if (offset == 2'b11) begin
      moved = slot == 4'd0 ? 4'd9 : slot - 4'd1;
    end
    return moved;
  endfunction

  function automatic logic [10:0] magnitude(input logic [10:0] value);
    return value[10] ? ~value + 11'd1 : value;
  endfunction

  function automatic logic [3:0] smaller(input logic [3:0] left, input logic [3:0] right);
    return left < right ? left : right;
  endfunction

  state_t state;

  // Row
  logic [7:0]  row_count;
  logic [10:0] budget_left;
  logic        over_budget;
  logic [5:0]  scan_issue;
  logic [5:0]  scan_word;

  // Scan register, one word of row r
  logic [21:0] scan_vector [4];
  logic [3:0]  scan_free;
  logic [3:0]  scan_side;
  logic [3:0]  scan_pending;

  // Block
  logic [7:0]  block_column;
  logic [21:0] block_vector;
  logic        block_side;
  logic        block_still;
  logic [1:0]  step_x;
  logic [1:0]  step_y;
  logic [3:0]  step_limit;
  logic [3:0]  steps_issued;
  logic        step_recent;
  logic [7:0]  step_column;
  logic [3:0]  step_slot;
  logic [21:0] collected [7];
  logic [3:0]  collected_count;
  logic        verified;

  // Fallback walk
  logic [5:0]  left_word;
  logic        left_more;
  logic [7:0]  left_next;
  logic [5:0]  right_word;
  logic        right_more;
  logic [7:0]  right_next;
  logic        found_left;
  logic [7:0]  left_distance;
  logic [21:0] left_vector;
  logic        found_right;
  logic [7:0]  right_distance;
  logic [21:0] right_vector;
  logic [7:0]  left_cover;
  logic        left_end;
  logic [7:0]  right_cover;
  logic        right_end;

  // Read pipeline: issue, bank access, data, test, walk result
  logic [1:0]  issue_type;
  logic [5:0]  issue_word;
  logic [1:0]  issue_bank;
  logic [3:0]  issue_present;
  logic [3:0]  issue_real;
  logic [3:0]  issue_left_mask;
  logic [3:0]  issue_right_mask;
  logic [1:0]  issue_sides;

  logic [1:0]  access_type;
  logic [5:0]  access_word;
  logic [1:0]  access_bank;
  logic [3:0]  access_present;
  logic [3:0]  access_real;
  logic [3:0]  access_left_mask;
  logic [3:0]  access_right_mask;
  logic [1:0]  access_sides;

  logic [1:0]  data_type;
  logic        data_from_scan;
  logic [5:0]  data_word;
  logic [1:0]  data_bank;
  logic [3:0]  data_present;
  logic [3:0]  data_real;
  logic [3:0]  data_left_mask;
  logic [3:0]  data_right_mask;
  logic [1:0]  data_sides;

  logic [1:0]  test_type;
  logic [5:0]  test_word;
  logic [1:0]  test_bank;
  logic [3:0]  test_left_mask;
  logic [3:0]  test_right_mask;
  logic [1:0]  test_sides;
  logic [21:0] test_vector [4];
  logic [10:0] test_x [4];
  logic [10:0] test_y [4];
  logic [3:0]  test_free;
  logic        test_repeat;

  logic        result_valid;
  logic [5:0]  result_word;
  logic        result_left;
  logic        result_right;
  logic        result_left_hit;
  logic [1:0]  result_left_bank;
  logic [21:0] result_left_vector;
  logic        result_right_hit;
  logic [1:0]  result_right_bank;
  logic [21:0] result_right_vector;

  // Data stage: label test and distance terms on the registered bank data

  logic [21:0] data_vector [4];
  logic [3:0]  data_free;
  logic [3:0]  data_labelled;
  logic [3:0]  data_side;
  logic [10:0] data_x [4];
  logic [10:0] data_y [4];
  logic [21:0] data_pick;
  logic        data_repeat;

  for (genvar bank = 0; bank < 4; bank++) begin : lane
    logic [25:0] entry;
    logic        labelled;
    logic [11:0] x_up;
    logic [10:0] x_down;
    logic [11:0] y_up;
    logic [10:0] y_down;
    logic [21:0] vector;

    assign entry = bank_data[32*bank+6 +: 26];
    assign labelled = data_present[bank] && (entry[3:0] == 4'd1 || entry[3:0] == 4'd2);
    assign data_labelled[bank] = labelled;
    assign data_side[bank] = entry[1];

    // Columns a short row did not write read as unlabelled zero vectors.
    assign vector = data_from_scan ? scan_vector[bank] : (data_present[bank] ? entry[25:4] : 22'd0);
    assign data_vector[bank] = vector;
    assign data_free[bank] = data_from_scan ? scan_free[bank] : !labelled && data_real[bank];

    // Take the magnitude from whichever difference is not negative
    assign x_up = {vector[21], vector[21:11]} - {block_vector[21], block_vector[21:11]};
    assign x_down = block_vector[21:11] - vector[21:11];
    assign y_up = {vector[10], vector[10:0]} - {block_vector[10], block_vector[10:0]};
    assign y_down = block_vector[10:0] - vector[10:0];
    assign data_x[bank] = x_up[11] ? x_down : x_up[10:0];
    assign data_y[bank] = y_up[11] ? y_down : y_up[10:0];
  end

  // Compare a step's vector with the candidates already collected
  assign data_pick = data_vector[data_bank];

  // The candidate in the push register is not yet among the collected ones.
  always_comb begin
    data_repeat = push_valid && push_vector == data_pick;
    for (int index = 0; index < 7; index++) begin
      if (4'(index) < collected_count && collected[index] == data_pick) begin
        data_repeat = 1'b1;
      end
    end
  end

  // Test stage: background distance, candidate and walk hits

  logic [3:0] test_pass;
  logic       candidate;
  logic [3:0] left_hits;
  logic [3:0] right_hits;
  logic [1:0] left_pick;
  logic [1:0] right_pick;

  for (genvar bank = 0; bank < 4; bank++) begin : distance
    logic [11:0] sum;
    assign sum = {1'b0, test_x[bank]} + {1'b0, test_y[bank]};
    assign test_pass[bank] = test_free[bank] && sum >= row_distance;
  end

  assign candidate = test_type == READ_STEP && test_pass[test_bank] && !test_repeat
                     && collected_count + {3'd0, push_valid} < MOST_CANDIDATES;
  assign left_hits = test_pass & test_left_mask;
  assign right_hits = test_pass & test_right_mask;

  // Take the hit nearest the block on each side
  always_comb begin
    left_pick = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (left_hits[bank]) begin
        left_pick = 2'(bank);
      end
    end
    right_pick = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (right_hits[bank]) begin
        right_pick = 2'(bank);
      end
    end
  end

  // Walk state: resolved once neither side can still hold a nearer block

  logic left_settled;
  logic right_settled;
  logic walk_resolved;
  logic left_wanted;
  logic right_wanted;
  logic take_left;
  logic walk_wanted;
  logic take_right_fallback;
  logic fallback_found;
  logic [21:0] fallback_vector;

  assign left_settled = found_left || left_end || (found_right && left_cover >= right_distance);
  assign right_settled = found_right || right_end || (found_left && {1'b0, right_cover} + 9'd1 >= {1'b0, left_distance});
  assign walk_resolved = left_settled && right_settled;

  assign left_wanted = left_more && !found_left && !(found_right && left_next > right_distance);
  assign right_wanted = right_more && !found_right && !(found_left && right_next >= left_distance);
  assign take_left = left_wanted && (!right_wanted || left_next <= right_next);
  assign walk_wanted = (left_wanted || right_wanted) && !walk_resolved;

  // Nearest block wins, the left one at equal distance
  assign take_right_fallback = found_right && !(found_left && left_distance <= right_distance);
  assign fallback_found = found_left || found_right;
  assign fallback_vector = take_right_fallback ? right_vector : left_vector;

  // Issue: one read a cycle, a step at most every second cycle

  logic [2:0] steps_in_flight;
  logic       step_due;
  logic       scan_due;
  logic [7:0] step_row_count;
  logic [5:0] walk_word;
  logic [7:0] walk_first_column;

  assign steps_in_flight = 3'(access_type == READ_STEP) + 3'(data_type == READ_STEP)
                           + 3'(test_type == READ_STEP) + 3'(push_valid);
  assign step_due = state == RUN && steps_issued < step_limit
                    && collected_count + {3'd0, push_valid} < MOST_CANDIDATES
                    && !step_recent && queue_free > {2'd0, steps_in_flight};
  assign scan_due = state == SCAN && scan_issue <= LAST_WORD;

  assign step_read = step_due;
  assign step_bank = step_column[1:0];
  assign step_address = slot_base(step_slot) + {3'd0, step_column[7:2]};
  assign step_row_count = slot_columns[8*step_slot +: 8];

  assign walk_word = take_left ? left_word : right_word;
  assign wide_read = scan_due || (!step_due && walk_wanted && (state == AIM || state == LIMIT || state == RUN));
  assign wide_address = proc_base + {3'd0, scan_due ? scan_issue : walk_word};
  assign walk_first_column = {scan_due ? scan_issue : walk_word, 2'd0};

  logic       issue_step;
  logic       issue_wide;

  assign issue_step = step_read && step_grant;
  assign issue_wide = wide_read && wide_grant;

  always_comb begin
    issue_type = READ_NONE;
    issue_word = walk_first_column[7:2];
    issue_bank = step_column[1:0];
    issue_left_mask = 4'd0;
    issue_right_mask = 4'd0;
    issue_sides = 2'b00;
    for (int bank = 0; bank < 4; bank++) begin
      issue_present[bank] = walk_first_column + 8'(bank) < row_count;
      issue_real[bank] = walk_first_column + 8'(bank) <= LAST_COLUMN;
    end
    if (issue_step) begin
      issue_type = READ_STEP;
      issue_present = 4'd0;
      issue_present[step_column[1:0]] = step_column < step_row_count;
      issue_real = 4'hf;
    end else if (issue_wide && scan_due) begin
      issue_type = READ_SCAN;
    end else if (issue_wide) begin
      issue_type = READ_WALK;
      issue_left_mask = take_left ? 4'hf : 4'h0;
      issue_right_mask = take_left ? 4'h0 : 4'hf;
      issue_sides = take_left ? 2'b01 : 2'b10;
    end
  end

  // Control

  logic       scan_hit;
  logic       scan_empty_end;
  logic       steps_finished;
  logic       finish_go;
  logic [3:0] pending_after;
  logic       enter_start;
  logic       flush;
  logic [1:0] start_bank;
  logic [7:0] start_column;

  assign scan_hit = state == SCAN && data_type == READ_SCAN && data_labelled != 4'd0;
  assign scan_empty_end = state == SCAN && data_type == READ_SCAN && data_labelled == 4'd0 && data_word == LAST_WORD;

  assign steps_finished = (steps_issued == step_limit || collected_count == MOST_CANDIDATES) && steps_in_flight == 3'd0;
  assign finish_go = verified || decision_ready;
  assign pending_after = scan_pending;
  assign enter_start = scan_hit || (state == FINISH && finish_go && pending_after != 4'd0);
  assign flush = row_start || enter_start || (state == FINISH && finish_go);

  always_comb begin
    start_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (scan_pending[bank]) begin
        start_bank = 2'(bank);
      end
    end
  end
  assign start_column = {scan_word, start_bank};

  // Step through the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (row_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (proc_start && proc_active) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_hit) begin
            state <= START;
          end else if (scan_empty_end) begin
            state <= IDLE;
          end
        end
        START: begin
          state <= AIM;
        end
        AIM: begin
          state <= LIMIT;
        end
        LIMIT: begin
          state <= RUN;
        end
        RUN: begin
          if (steps_finished && walk_resolved) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish_go) begin
            if (pending_after != 4'd0) begin
              state <= START;
            end else if (scan_word == LAST_WORD) begin
              state <= IDLE;
            end else begin
              state <= SCAN;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the row's budget and scan position
  logic row_begin;
  logic block_end;
  logic load_budget;
  logic load_scan_issue;
  logic row_clk;
  logic budget_clk;
  logic scan_issue_clk;

  assign row_begin = state == IDLE && proc_start;
  assign block_end = state == FINISH && collected_count != 4'd0;
  assign load_budget = row_begin || (block_end && verified);
  assign load_scan_issue = row_begin || (issue_wide && scan_due)
                           || (state == FINISH && finish_go && pending_after == 4'd0);

  clock_gate u_row_gate (
    .clk,
    .enable     (row_begin),
    .test_enable,
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
    end else begin
      row_count <= slot_columns[8*proc_slot +: 8];
    end
  end

  clock_gate u_budget_gate (
    .clk,
    .enable     (load_budget),
    .test_enable,
    .gated_clk  (budget_clk)
  );

  always_ff @(posedge budget_clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_left <= '0;
    end else if (row_begin) begin
      budget_left <= row_budget;
    end else begin
      budget_left <= budget_left - {7'd0, collected_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_budget <= 1'b0;
    end else if (row_begin) begin
      over_budget <= 1'b0;
    end else if (block_end && !verified) begin
      over_budget <= 1'b1;
    end
  end

  clock_gate u_scan_issue_gate (
    .clk,
    .enable     (load_scan_issue),
    .test_enable,
    .gated_clk  (scan_issue_clk)
  );

  always_ff @(posedge scan_issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_issue <= '0;
    end else if (row_begin) begin
      scan_issue <= '0;
    end else if (issue_wide && scan_due) begin
      scan_issue <= scan_issue + 6'd1;
    end else begin
      scan_issue <= scan_word + 6'd1;
    end
  end

  // Hold the scanned word
  logic load_pending;
  logic scan_clk;
  logic pending_clk;

  assign load_pending = scan_hit || state == START;

  clock_gate u_scan_gate (
    .clk,
    .enable     (scan_hit),
    .test_enable,
    .gated_clk  (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_word <= '0;
      scan_free <= '0;
      scan_side <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        scan_vector[bank] <= '0;
      end
    end else begin
      scan_word <= data_word;
      scan_free <= data_free;
      scan_side <= data_side;
      for (int bank = 0; bank < 4; bank++) begin
        scan_vector[bank] <= data_vector[bank];
      end
    end
  end

  clock_gate u_pending_gate (
    .clk,
    .enable     (load_pending),
    .test_enable,
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pending <= '0;
    end else if (scan_hit) begin
      scan_pending <= data_labelled;
    end else begin
      scan_pending[start_bank] <= 1'b0;
    end
  end

  // Take the next labelled block of the word
  logic load_block;
  logic block_clk;

  assign load_block = state == START;

  clock_gate u_block_gate (
    .clk,
    .enable     (load_block),
    .test_enable,
    .gated_clk  (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_column <= '0;
      block_vector <= '0;
      block_side <= 1'b0;
    end else begin
      block_column <= start_column;
      block_vector <= scan_vector[start_bank];
      block_side <= scan_side[start_bank];
    end
  end

  // Quantize the direction
  // Covering blocks step along the vector and uncovering blocks against it.
  logic [10:0] size_x;
  logic [10:0] size_y;
  logic [1:0]  sign_x;
  logic [1:0]  sign_y;
  logic [1:0]  aim_x;
  logic [1:0]  aim_y;

  assign size_x = magnitude(block_vector[21:11]);
  assign size_y = magnitude(block_vector[10:0]);
  assign sign_x = block_vector[21] ? 2'b11 : 2'b01;
  assign sign_y = block_vector[10] ? 2'b11 : 2'b01;
  assign aim_x = {size_x, 1'b0} > {1'b0, size_y} ? sign_x : 2'b00;
  assign aim_y = {size_y, 1'b0} > {1'b0, size_x} ? sign_y : 2'b00;

  // Limit the steps to the row ends and the usable rows
  logic [3:0] column_room;
  logic [3:0] row_room;
  logic [7:0] room_right;

  assign room_right = LAST_COLUMN - block_column;

  always_comb begin
    column_room = 4'd8;
    if (step_x == 2'b01 && room_right < 8'd8) begin
      column_room = room_right[3:0];
    end else if (step_x == 2'b11 && block_column < 8'd8) begin
      column_room = block_column[3:0];
    end
    row_room = 4'd8;
    if (step_y == 2'b11) begin
      row_room = {1'b0, proc_up};
    end else if (step_y == 2'b01) begin
      row_room = {2'b00, proc_down};
    end
  end

  // Register the direction and the step limit
  logic load_aim;
  logic load_limit;
  logic aim_clk;
  logic limit_clk;

  assign load_aim = state == AIM;
  assign load_limit = state == AIM || state == LIMIT;

  clock_gate u_aim_gate (
    .clk,
    .enable     (load_aim),
    .test_enable,
    .gated_clk  (aim_clk)
  );

  always_ff @(posedge aim_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_still <= 1'b0;
      step_x <= '0;
      step_y <= '0;
    end else begin
      block_still <= block_vector == 22'd0;
      step_x <= block_side ? -aim_x : aim_x;
      step_y <= block_side ? -aim_y : aim_y;
    end
  end

  clock_gate u_limit_gate (
    .clk,
    .enable     (load_limit),
    .test_enable,
    .gated_clk  (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_limit <= '0;
    end else if (state == AIM) begin
      step_limit <= '0;
    end else if (block_still || over_budget) begin
      step_limit <= '0;
    end else begin
      step_limit <= smaller(smaller(row_steps, column_room), row_room);
    end
  end

  // Walk the steps
  logic load_step;
  logic step_clk;

  assign load_step = state == LIMIT || issue_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_recent <= 1'b0;
    end else begin
      step_recent <= issue_step;
    end
  end

  clock_gate u_step_gate (
    .clk,
    .enable     (load_step),
    .test_enable,
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_issued <= '0;
      step_column <= '0;
      step_slot <= '0;
    end else if (state == LIMIT) begin
      steps_issued <= '0;
      step_column <= block_column + {{6{step_x[1]}}, step_x};
      step_slot <= slot_move(proc_slot, step_y);
    end else begin
      steps_issued <= steps_issued + 4'd1;
      step_column <= step_column + {{6{step_x[1]}}, step_x};
      step_slot <= slot_move(step_slot, step_y);
    end
  end

  // Push candidates to the queue and collect them
  // The candidate decision only loads the push register, because it arrives late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_first <= 1'b0;
      push_vector <= '0;
      push_column <= '0;
      push_side <= 1'b0;
    end else begin
      push_valid <= candidate && !row_start;
      push_first <= collected_count == 4'd0 && !push_valid;
      push_vector <= test_vector[test_bank];
      push_column <= block_column;
      push_side <= block_side;
    end
  end

  // Decide at the end of the search whether the block's candidates fit the budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verified <= 1'b0;
    end else if (state == RUN) begin
      verified <= collected_count != 4'd0 && !over_budget && {7'd0, collected_count} <= budget_left;
    end
  end

  logic load_count;
  logic count_clk;

  assign load_count = state == START || push_valid;

  clock_gate u_count_gate (
    .clk,
    .enable     (load_count),
    .test_enable,
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      collected_count <= '0;
    end else if (state == START) begin
      collected_count <= '0;
    end else begin
      collected_count <= collected_count + 4'd1;
    end
  end

  // Gate each collected entry on its own write
  for (genvar index = 0; index < 7; index++) begin : entry
    logic        load_entry;
    logic        entry_clk;
    logic [21:0] vector;

    assign load_entry = state != START && push_valid && collected_count == 4'(index);

    clock_gate u_entry_gate (
      .clk,
      .enable     (load_entry),
      .test_enable,
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        vector <= '0;
      end else begin
        vector <= push_vector;
      end
    end

    assign collected[index] = vector;
  end

  // Commit each push while the budget left holds a full block, which the end of
  // the block then cannot drop
  assign push_commit = budget_left >= 11'(MOST_CANDIDATES);

  // Nearer the end of the budget, commit a push tentatively while it fits in the
  // budget left, so that its request leaves during the search too. The end of the
  // block confirms these entries or drops them with the block.
  assign push_tentative = budget_left < 11'(MOST_CANDIDATES) && {7'd0, collected_count} < budget_left;

  // Commit, drop or decide at the end of the block
  assign commit = state == FINISH && verified;
  assign drop = state == FINISH && !verified && collected_count != 4'd0;
  assign commit_fallback = fallback_found ? fallback_vector : block_vector;
  assign commit_fallback_found = fallback_found;
  assign decision_valid = state == FINISH && !verified;
  assign decision_column = block_column;
  assign decision_side = block_side;
  assign decision_vector = commit_fallback;
  assign decision_fallback_found = fallback_found;

  // Read pipeline registers

  // The block's own word is already in the scan register, so it enters the data
  // stage directly while the direction is worked out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_type <= READ_NONE;
      access_word <= '0;
      access_bank <= '0;
      access_present <= '0;
      access_real <= '0;
      access_left_mask <= '0;
      access_right_mask <= '0;
      access_sides <= '0;
      data_type <= READ_NONE;
      data_from_scan <= 1'b0;
      data_word <= '0;
      data_bank <= '0;
      data_present <= '0;
      data_real <= '0;
      data_left_mask <= '0;
      data_right_mask <= '0;
      data_sides <= '0;
    end else begin
      access_type <= flush ? READ_NONE : issue_type;
      access_word <= issue_word;
      access_bank <= issue_bank;
      access_present <= issue_present;
      access_real <= issue_real;
      access_left_mask <= issue_left_mask;
      access_right_mask <= issue_right_mask;
      access_sides <= issue_sides;
      if (state == START) begin
        data_type <= READ_WALK;
        data_from_scan <= 1'b1;
        data_word <= scan_word;
        data_bank <= start_bank;
        data_present <= 4'hf;
        data_real <= 4'hf;
        data_left_mask <= (4'd1 << start_bank) - 4'd1;
        data_right_mask <= ~((4'd2 << start_bank) - 4'd1);
        data_sides <= 2'b11;
      end else begin
        data_type <= flush ? READ_NONE : access_type;
        data_from_scan <= 1'b0;
        data_word <= access_word;
        data_bank <= access_bank;
        data_present <= access_present;
        data_real <= access_real;
        data_left_mask <= access_left_mask;
        data_right_mask <= access_right_mask;
        data_sides <= access_sides;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_type <= READ_NONE;
      test_word <= '0;
      test_bank <= '0;
      test_left_mask <= '0;
      test_right_mask <= '0;
      test_sides <= '0;
      test_free <= '0;
      test_repeat <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        test_vector[bank] <= '0;
        test_x[bank] <= '0;
        test_y[bank] <= '0;
      end
    end else begin
      test_type <= flush || data_type == READ_SCAN ? READ_NONE : data_type;
      test_word <= data_word;
      test_bank <= data_bank;
      test_left_mask <= data_left_mask;
      test_right_mask <= data_right_mask;
      test_sides <= data_sides;
      test_free <= data_free;
      test_repeat <= data_repeat;
      for (int bank = 0; bank < 4; bank++) begin
        test_vector[bank] <= data_vector[bank];
        test_x[bank] <= data_x[bank];
        test_y[bank] <= data_y[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word <= '0;
      result_left <= 1'b0;
      result_right <= 1'b0;
      result_left_hit <= 1'b0;
      result_left_bank <= '0;
      result_left_vector <= '0;
      result_right_hit <= 1'b0;
      result_right_bank <= '0;
      result_right_vector <= '0;
    end else begin
      result_valid <= !flush && test_type == READ_WALK;
      result_word <= test_word;
      result_left <= test_sides[0];
      result_right <= test_sides[1];
      result_left_hit <= left_hits != 4'd0;
      result_left_bank <= left_pick;
      result_left_vector <= test_vector[left_pick];
      result_right_hit <= right_hits != 4'd0;
      result_right_bank <= right_pick;
      result_right_vector <= test_vector[right_pick];
    end
  end

  // Fallback walk registers

  logic walk_issue;
  logic load_left_walk;
  logic load_right_walk;
  logic left_walk_clk;
  logic right_walk_clk;

  assign walk_issue = issue_wide && !scan_due;
  assign load_left_walk = state == START || (walk_issue && take_left);
  assign load_right_walk = state == START || (walk_issue && !take_left);

  clock_gate u_left_walk_gate (
    .clk,
    .enable     (load_left_walk),
    .test_enable,
    .gated_clk  (left_walk_clk)
  );

  always_ff @(posedge left_walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_word <= '0;
      left_more <= 1'b0;
      left_next <= '0;
    end else if (state == START) begin
      left_word <= scan_word - 6'd1;
      left_more <= scan_word != 6'd0;
      left_next <= {6'd0, start_bank} + 8'd1;
    end else begin
      left_word <= left_word - 6'd1;
      left_more <= left_word != 6'd0;
      left_next <= left_next + 8'd4;
    end
  end

  clock_gate u_right_walk_gate (
    .clk,
    .enable     (load_right_walk),
    .test_enable,
    .gated_clk  (right_walk_clk)
  );

  always_ff @(posedge right_walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_word <= '0;
      right_more <= 1'b0;
      right_next <= '0;
    end else if (state == START) begin
      right_word <= scan_word + 6'd1;
      right_more <= scan_word != LAST_WORD;
      right_next <= 8'd4 - {6'd0, start_bank};
    end else begin
      right_word <= right_word + 6'd1;
      right_more <= right_word != LAST_WORD;
      right_next <= right_next + 8'd4;
    end
  end

  // Record the nearest hits and how far each side has been tested
  logic take_result;
  logic left_hit_new;
  logic right_hit_new;
  logic load_left_cover;
  logic load_right_cover;
  logic left_cover_clk;
  logic right_cover_clk;
  logic left_hit_clk;
  logic right_hit_clk;

  assign take_result = state != START && result_valid && !walk_resolved;
  assign left_hit_new = take_result && result_left && result_left_hit && !found_left;
  assign right_hit_new = take_result && result_right && result_right_hit && !found_right;
  assign load_left_cover = state == START || (take_result && result_left);
  assign load_right_cover = state == START || (take_result && result_right);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_left <= 1'b0;
      found_right <= 1'b0;
    end else if (state == START) begin
      found_left <= 1'b0;
      found_right <= 1'b0;
    end else begin
      if (left_hit_new) begin
        found_left <= 1'b1;
      end
      if (right_hit_new) begin
        found_right <= 1'b1;
      end
    end
  end

  clock_gate u_left_cover_gate (
    .clk,
    .enable     (load_left_cover),
    .test_enable,
    .gated_clk  (left_cover_clk)
  );

  always_ff @(posedge left_cover_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_cover <= '0;
      left_end <= 1'b0;
    end else if (state == START) begin
      left_cover <= '0;
      left_end <= 1'b0;
    end else begin
      left_cover <= block_column - {result_word, 2'd0};
      left_end <= result_word == 6'd0;
    end
  end

  clock_gate u_right_cover_gate (
    .clk,
    .enable     (load_right_cover),
    .test_enable,
    .gated_clk  (right_cover_clk)
  );

  always_ff @(posedge right_cover_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_cover <= '0;
      right_end <= 1'b0;
    end else if (state == START) begin
      right_cover <= '0;
      right_end <= 1'b0;
    end else begin
      right_cover <= {result_word, 2'd3} - block_column;
      right_end <= result_word == LAST_WORD;
    end
  end

  clock_gate u_left_hit_gate (
    .clk,
    .enable     (left_hit_new),
    .test_enable,
    .gated_clk  (left_hit_clk)
  );

  always_ff @(posedge left_hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_distance <= '0;
      left_vector <= '0;
    end else begin
      left_distance <= block_column - {result_word, result_left_bank};
      left_vector <= result_left_vector;
    end
  end

  clock_gate u_right_hit_gate (
    .clk,
    .enable     (right_hit_new),
    .test_enable,
    .gated_clk  (right_hit_clk)
  );

  always_ff @(posedge right_hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_distance <= '0;
      right_vector <= '0;
    end else begin
      right_distance <= {result_word, result_right_bank} - block_column;
      right_vector <= result_right_vector;
    end
  end

endmodule
