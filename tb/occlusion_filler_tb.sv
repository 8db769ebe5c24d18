// Occlusion filler testbench

module occlusion_filler_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import case_data::*;

  localparam int RESET_CYCLES = 20;
  localparam int RELEASE_CYCLES = 2;
  localparam int ROW_ENTRIES = 171;
  localparam int OUTPUT_FIRST = 8;
  localparam int OUTPUT_LAST = 178;
  localparam int ROWS_BEFORE_OUTPUT = 5;
  localparam int GAP_EVERY = 50;
  localparam int GAP_CYCLES = 3;
  localparam int STALL_LIMIT = 1000;
  localparam real RING_HALF_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam logic [31:0] IDLE_ENTRY = 32'hA5A5_A5A5;

  // Throughput measurement
  // A busy row is a row whose processing verifies at least BUSY_CANDIDATES
  // candidates, counted as the patch requests taken from the row start that
  // begins its processing to the next row start.
  localparam int CANDIDATE_DEPTH = 1 << 18;
  localparam int PATCH_ROWS = 9;
  localparam int BLOCK_CANDIDATES = 8;
  localparam int BUSY_CANDIDATES = 16;
  localparam real CANDIDATE_LIMIT = 9.0;
  localparam real BLOCK_LIMIT = 72.0;

  real period_ns = 8.333;
  real drive_delay_ns = 1.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int cycle = -RESET_CYCLES - 1;

  logic [31:0] vec_in_data;
  logic vec_in_valid;
  logic vec_in_ready;
  logic vec_in_row_start;
  logic [31:0] vec_out_data;
  logic vec_out_valid;
  logic [47:0] patch_req_data;
  logic patch_req_valid;
  logic patch_req_ready;
  logic [143:0] patch_rsp_data;
  logic patch_rsp_valid;
  logic patch_rsp_credit;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  occlusion_filler dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .vec_in_data     (vec_in_data),
    .vec_in_valid    (vec_in_valid),
    .vec_in_ready    (vec_in_ready),
    .vec_in_row_start(vec_in_row_start),
    .vec_out_data    (vec_out_data),
    .vec_out_valid   (vec_out_valid),
    .patch_req_data  (patch_req_data),
    .patch_req_valid (patch_req_valid),
    .patch_req_ready (patch_req_ready),
    .patch_rsp_data  (patch_rsp_data),
    .patch_rsp_valid (patch_rsp_valid),
    .patch_rsp_credit(patch_rsp_credit),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  fetch_model fetch (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cycle           (cycle),
    .drive_delay_ns  (drive_delay_ns),
    .patch_req_data  (patch_req_data),
    .patch_req_valid (patch_req_valid),
    .patch_req_ready (patch_req_ready),
    .patch_rsp_data  (patch_rsp_data),
    .patch_rsp_valid (patch_rsp_valid),
    .patch_rsp_credit(patch_rsp_credit)
  );

  ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .cycle         (cycle),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Event and reset state
  int event_index = 0;
  int core_reset_end = 0;
  int ring_reset_end = 0;
  int core_release = 0;
  bit release_entry = 1'b0;
  int core_resets = 0;
  int row_starts = 0;
  int rows_since_reset = 0;
  int reported_mismatches = 0;

  // Vector input state
  int entry_index = 0;
  int row_left = 0;
  int row_taken = 0;
  bit row_gaps = 1'b0;
  int gap_left = 0;
  int stall_cycles = 0;

  // Output window state
  bit window_open = 1'b0;
  int window_first = 0;
  int window_last = 0;
  int window_base = 0;
  int window_row = 0;
  int output_rows = 0;

  // Candidate timing for the throughput figures
  int request_block [CANDIDATE_DEPTH];
  int ninth_row_cycle [CANDIDATE_DEPTH];
  int requests_seen = 0;
  int epoch_first = 0;
  int response_rows = 0;
  int row_first = 0;
  int row_open = 0;
  int row_last [$];
  int row_start_cycle [$];
  int processing_start = 0;
  int busy_rows = 0;
  int block_rows = 0;
  real worst_per_candidate = 0.0;
  real worst_per_block = 0.0;
  int after_reset_rows = 0;
  real after_reset_per_candidate = 0.0;

  initial begin
    vec_in_data = IDLE_ENTRY;
    vec_in_valid = 1'b0;
    vec_in_row_start = 1'b0;
  end

  function automatic bit is_workload(string name);
    string word = "workload";
    for (int i = 0; i + word.len() <= name.len(); i++)
      if (name.substr(i, i + word.len() - 1) == word) return 1'b1;
    return 1'b0;
  endfunction

  // Block of a request, from its origins
  function automatic int block_of(logic [47:0] request);
    int a_x;
    int a_y;
    int b_x;
    int b_y;
    int column;
    int row;
    a_x = int'($signed(request[11:0]));
    a_y = int'($signed(request[22:12]));
    b_x = int'($signed(request[34:23]));
    b_y = int'($signed(request[46:35]));

    // Origins are 8c + floor(o/4) with o_b close to 3 o_a, so 3a - b lies in 16c - 2 .. 16c.
    column = (3 * a_x - b_x + 8) >>> 4;
    row = (3 * a_y - b_y + 8) >>> 4;
    return (int'(request[47]) << 24) | ((row & 'hFFF) << 12) | (column & 'hFFF);
  endfunction

  // Measure one processed row from the ninth response rows of its candidates
  task automatic measure_row(int first, int last, int start_cycle);
    int candidates;
    int block_first;
    int previous_end = -1;
    int blocks = 0;
    int block_sum = 0;
    int row_number;
    real per_candidate;
    real per_block;

    candidates = last - first + 1;
    if (candidates < BUSY_CANDIDATES) return;
    per_candidate = real'(ninth_row_cycle[last] - ninth_row_cycle[first]) / real'(candidates - 1);

    // Time each eight-candidate block from the end of the block before it
    block_first = first;
    for (int i = first; i <= last; i++) begin
      if (i == last || request_block[i + 1] != request_block[i]) begin
        if (previous_end >= 0 && i - block_first + 1 == BLOCK_CANDIDATES) begin
          blocks++;
          block_sum += ninth_row_cycle[i] - ninth_row_cycle[previous_end];
        end
        previous_end = i;
        block_first = i + 1;
      end
    end
    per_block = blocks > 0 ? real'(block_sum) / real'(blocks) : 0.0;

    // Report the row by its number in the frame
    row_number = (request_block[first] >> 12) & 'hFFF;
    if (blocks > 0)
      $display("cycle %0d: busy row %0d (processing from cycle %0d): %0d candidates, %0.3f cycles a candidate, %0.3f a block over %0d blocks",
               cycle, row_number, start_cycle, candidates, per_candidate, per_block, blocks);
    else
      $display("cycle %0d: busy row %0d (processing from cycle %0d): %0d candidates, %0.3f cycles a candidate, no eight-candidate block after the first",
               cycle, row_number, start_cycle, candidates, per_candidate);

    busy_rows++;
    if (per_candidate > worst_per_candidate) worst_per_candidate = per_candidate;
    if (blocks > 0) begin
      block_rows++;
      if (per_block > worst_per_block) worst_per_block = per_block;
    end
    if (core_resets > 0) begin
      after_reset_rows++;
      if (per_candidate > after_reset_per_candidate) after_reset_per_candidate = per_candidate;
    end

    if (is_workload(test_name) && per_candidate > CANDIDATE_LIMIT)
      mismatch("throughput", $sformatf("cycle %0d: row %0d takes %0.3f cycles a candidate, more than %0.1f",
                                       cycle, row_number, per_candidate, CANDIDATE_LIMIT));
    if (is_workload(test_name) && blocks > 0 && per_block > BLOCK_LIMIT)
      mismatch("throughput", $sformatf("cycle %0d: row %0d takes %0.3f cycles a block, more than %0.1f",
                                       cycle, row_number, per_block, BLOCK_LIMIT));
  endtask

  // Measure every row whose candidates all have their ninth response row
  task automatic measure_rows();
    int done;
    done = epoch_first + response_rows / PATCH_ROWS;
    while (row_last.size() > 0 && row_last[0] < done) begin
      measure_row(row_first, row_last[0], row_start_cycle[0]);
      row_first = row_last.pop_front() + 1;
      void'(row_start_cycle.pop_front());
    end
  endtask

  // Open the output window that a row start releases
  task automatic open_window();
    window_open = 1'b1;
    window_first = cycle + OUTPUT_FIRST;
    window_last = cycle + OUTPUT_LAST;
    window_base = output_rows * ROW_ENTRIES;
    window_row = output_rows;
    output_rows++;
    if (window_base + ROW_ENTRIES > output_count)
      mismatch("vec_out", $sformatf("cycle %0d: row start releases output row %0d, expect_out.hex holds %0d rows",
                                    cycle, window_row, output_count / ROW_ENTRIES));
  endtask

  // Apply the events of this cycle
  task automatic apply_events();
    while (event_index < event_count && event_cycle(event_index) <= cycle) begin
      case (event_kind(event_index))
        KIND_ROW: begin
          row_starts++;
          vec_in_row_start = 1'b1;
          if (row_left > 0) begin
            mismatch("vec_in", $sformatf("cycle %0d vec_in_ready: %0d entries of the previous row not taken by the next row start",
                                         cycle, row_left));
            entry_index += row_left;
          end
          row_left = event_arg(event_index);
          row_taken = 0;
          row_gaps = event_value(event_index)[1];
          gap_left = 0;
          stall_cycles = 0;
          if (core_rst_n) rows_since_reset++;
          else $display("cycle %0d: row start during core reset", cycle);
          if (rows_since_reset > ROWS_BEFORE_OUTPUT) open_window();

          // Report every frame start, every tenth row start and any new mismatch
          if (row_starts <= 6 || row_starts % 10 == 0 || event_value(event_index)[0]
              || mismatches != reported_mismatches) begin
            $display("cycle %0d: row start %0d%s, %0d entries, output rows released %0d, outputs checked %0d, requests matched %0d, mismatches %0d",
                     cycle, row_starts, event_value(event_index)[0] ? string'(" (frame start)") : string'(""),
                     row_left, output_rows, outputs_checked, requests_matched, mismatches);
            reported_mismatches = mismatches;
          end
        end
        KIND_CORE_RESET: begin
          core_rst_n = 1'b0;
          core_reset_end = cycle + event_arg(event_index);
          rows_since_reset = 0;
          if (window_open) begin
            $display("cycle %0d: core reset cuts output row %0d, its last %0d entries go unchecked",
                     cycle, window_row, window_last - cycle + 1);
            window_open = 1'b0;
          end
          // Drop the rows that the reset cuts
          if (requests_seen > row_first)
            $display("cycle %0d: core reset leaves %0d candidates of the rows in flight untimed", cycle,
                     requests_seen - row_first);
          row_last.delete();
          row_start_cycle.delete();
          core_resets++;
          after_reset_rows = 0;
          after_reset_per_candidate = 0.0;
          epoch_first = requests_seen;
          response_rows = 0;
          row_first = requests_seen;
          row_open = requests_seen;
          $display("cycle %0d: core reset for %0d cycles", cycle, event_arg(event_index));
        end
        KIND_RING_RESET: begin
          ring_rst_n = 1'b0;
          ring_reset_end = cycle + event_arg(event_index);
          $display("cycle %0d: ring reset for %0d cycles%s", cycle, event_arg(event_index),
                   event_value(event_index)[0] ? string'(", frame kept across the release") : string'(""));
        end
        default: ;
      endcase
      event_index++;
    end
  endtask

  // Drive the inputs of one core cycle
  task automatic drive_cycle();
    vec_in_row_start = 1'b0;

    if (cycle == -RESET_CYCLES) begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_reset_end = 0;
      ring_reset_end = 0;
    end
    if (!core_rst_n && cycle == core_reset_end) begin
      core_rst_n = 1'b1;
      core_release = cycle;
    end
    if (!ring_rst_n && cycle == ring_reset_end) ring_rst_n = 1'b1;

    apply_events();

    if (row_left > 0 && gap_left == 0) begin
      vec_in_valid = 1'b1;
      vec_in_data = entries[entry_index][31:0];
    end else begin
      vec_in_valid = 1'b0;
      vec_in_data = IDLE_ENTRY;
      if (gap_left > 0) gap_left--;
    end
  endtask

  // Check the outputs of one core cycle
  task automatic check_output();
    logic [31:0] expected;
    logic [31:0] alternative;
    int index;

    if (window_open && cycle >= window_first) begin
      index = window_base + cycle - window_first;
      expected = expected_output[index][31:0];
      alternative = expected_output[index][63:32];
      if (!vec_out_valid)
        mismatch("vec_out", $sformatf("cycle %0d vec_out_valid: low in output row %0d column %0d, expected %s",
                                      cycle, window_row, cycle - window_first, entry_text(expected)));
      else if (index >= output_count)
        ;
      else if (vec_out_data != expected && vec_out_data != alternative)
        mismatch("vec_out", $sformatf("cycle %0d vec_out_data: output row %0d column %0d expected %s%s, got %s",
                                      cycle, window_row, cycle - window_first, entry_text(expected),
                                      alternative != expected ? {" or ", entry_text(alternative)} : string'(""),
                                      entry_text(vec_out_data)));
      else
        outputs_checked++;
      if (cycle == window_last) window_open = 1'b0;
      return;
    end

    if (vec_out_valid)
      mismatch("vec_out", $sformatf("cycle %0d vec_out_valid: high outside every output window, data %s",
                                    cycle, entry_text(vec_out_data)));
    else if (vec_out_data != 32'h0)
      mismatch("vec_out", $sformatf("cycle %0d vec_out_data: 0x%08h while vec_out_valid is low", cycle, vec_out_data));
  endtask

  // Sample one core cycle
  task automatic sample_cycle();
    bit settled;
    settled = cycle > -RESET_CYCLES + 2;

    // Check that nothing moves during core reset
    if (!core_rst_n && settled) begin
      if (vec_in_ready) mismatch("core_reset", $sformatf("cycle %0d vec_in_ready: high during core reset", cycle));
      if (patch_req_valid) mismatch("core_reset", $sformatf("cycle %0d patch_req_valid: high during core reset", cycle));
      if (patch_rsp_credit) mismatch("core_reset", $sformatf("cycle %0d patch_rsp_credit: high during core reset", cycle));
    end

    // Check the two cycles in which the logic is still held after the release
    if (core_rst_n && cycle < core_release + RELEASE_CYCLES) begin
      if (vec_in_ready)
        mismatch("core_reset", $sformatf("cycle %0d vec_in_ready: high %0d cycles after core reset release", cycle,
                                         cycle - core_release));
      if (patch_req_valid)
        mismatch("core_reset", $sformatf("cycle %0d patch_req_valid: high %0d cycles after core reset release", cycle,
                                         cycle - core_release));
      if (patch_rsp_credit)
        mismatch("core_reset", $sformatf("cycle %0d patch_rsp_credit: high %0d cycles after core reset release", cycle,
                                         cycle - core_release));
    end

    // Report the first cycle after the release and the first entry taken after it
    if (core_resets > 0 && cycle == core_release) begin
      release_entry = vec_in_valid;
      $display("cycle %0d: first cycle after core reset release: vec_in_valid %0d, patch_req_ready %0d, patch_rsp_valid %0d",
               cycle, vec_in_valid, patch_req_ready, patch_rsp_valid);
    end
    if (release_entry && vec_in_valid && vec_in_ready) begin
      release_entry = 1'b0;
      $display("cycle %0d: first entry after core reset release taken %0d cycles after the release", cycle,
               cycle - core_release);
    end

    // Show the core ports in the first cycle after a ring reset release
    if (ring_reset_end > 0 && cycle == ring_reset_end)
      $display("cycle %0d: first core cycle after ring reset release: vec_in valid %0d ready %0d, patch_req valid %0d ready %0d, patch_rsp_valid %0d, patch_rsp_credit %0d",
               cycle, vec_in_valid, vec_in_ready, patch_req_valid, patch_req_ready, patch_rsp_valid, patch_rsp_credit);

    if (settled) check_output();

    // Take the vector input transfer
    if (vec_in_valid && vec_in_ready) begin
      entry_index++;
      row_left--;
      row_taken++;
      stall_cycles = 0;
      if (row_gaps && row_taken % GAP_EVERY == 0 && row_left > 0) gap_left = GAP_CYCLES;
    end else if (vec_in_valid && core_rst_n) begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT)
        mismatch("vec_in", $sformatf("cycle %0d vec_in_ready: entry %0d of the row waits %0d cycles", cycle,
                                     row_taken, STALL_LIMIT));
    end

    // Record candidate timing
    if (core_rst_n && patch_req_valid && patch_req_ready && requests_seen < CANDIDATE_DEPTH) begin
      request_block[requests_seen] = block_of(patch_req_data);
      requests_seen++;
    end
    if (core_rst_n && patch_rsp_valid) begin
      response_rows++;
      if (response_rows % PATCH_ROWS == 0 && epoch_first + response_rows / PATCH_ROWS <= CANDIDATE_DEPTH)
        ninth_row_cycle[epoch_first + response_rows / PATCH_ROWS - 1] = cycle;
    end

    // Close the processed row at its row start. A request taken in the
    // row-start cycle was raised before the block saw the row start, so it
    // still belongs to the row that ends.
    if (vec_in_row_start) begin
      if (requests_seen > row_open) begin
        row_last.push_back(requests_seen - 1);
        row_start_cycle.push_back(processing_start);
        row_open = requests_seen;
      end
      processing_start = cycle;
    end
    measure_rows();
  endtask

  // Final checks and verdict
  task automatic finish_run();
    if (window_open)
      mismatch("vec_out", $sformatf("end: output row %0d window still open at cycle %0d", window_row, cycle));
    if (output_rows * ROW_ENTRIES != output_count)
      mismatch("vec_out", $sformatf("end: %0d output rows released, expect_out.hex holds %0d", output_rows,
                                    output_count / ROW_ENTRIES));
    if (row_left > 0)
      mismatch("vec_in", $sformatf("end: %0d entries of the last row not taken", row_left));
    fetch.final_check();
    ring.final_check();

    // Measure the rows still open
    if (requests_seen > row_open) begin
      row_last.push_back(requests_seen - 1);
      row_start_cycle.push_back(processing_start);
      row_open = requests_seen;
    end
    measure_rows();
    if (row_last.size() > 0) begin
      $display("end: %0d candidates without their ninth response row", requests_seen - row_first);
      if (is_workload(test_name))
        mismatch("throughput", $sformatf("end: %0d processed rows not measured", row_last.size()));
    end

    // Report the worst busy row
    if (is_workload(test_name)) begin
      if (busy_rows > 0 && block_rows > 0) begin
        $display("throughput over %0d busy rows: at most %0.3f cycles a candidate and %0.3f a block",
                 busy_rows, worst_per_candidate, worst_per_block);
        $display("FIGURE cycles_per_candidate %0.2f", worst_per_candidate);
        $display("FIGURE cycles_per_block %0.2f", worst_per_block);
      end else begin
        mismatch("throughput", $sformatf("end: %0d busy rows, %0d with eight-candidate blocks to time",
                                         busy_rows, block_rows));
      end
    end
    if (core_resets > 0) begin
      if (after_reset_rows > 0)
        $display("FIGURE cycles_per_candidate_after_reset %0.2f", after_reset_per_candidate);
      else
        $display("note: no busy row after the last core reset, throughput after reset not measured");
    end
    $display("FIGURE cycles %0d", cycle);

    $display("summary: %0d row starts, %0d output rows, %0d outputs checked, %0d requests matched, %0d ring reads checked",
             row_starts, output_rows, outputs_checked, requests_matched, ring_reads_checked);
    report_mismatches();
    if (mismatches == 0) begin
      $display("0 mismatches");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", mismatches);
    end
    $finish;
  endtask

  initial begin
    string name;
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    drive_delay_ns = period_ns / 8.0;
    if (!$value$plusargs("test=%s", name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL no test");
      $finish;
    end else if (!load_case(name)) begin
      $display("BENCH FAIL case %s not loaded", name);
      $finish;
    end else begin
      $display("core_clk period %0.3f ns, test %s", period_ns, name);
      run();
    end
  end

  // Run the case cycle by cycle
  task automatic run();
    /* verilator lint_off ZERODLY */
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
      end
      begin
        #(real'(end_cycle + RESET_CYCLES + 1000) * period_ns);
        $display("watchdog: the run did not end by cycle %0d", end_cycle + 1000);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    forever begin
      @(posedge core_clk);
      cycle++;
      #(drive_delay_ns);
      drive_cycle();
      @(negedge core_clk);
      sample_cycle();
      if (cycle >= end_cycle) begin
        finish_run();
        break;
      end
    end
    /* verilator lint_on ZERODLY */
  endtask

endmodule
