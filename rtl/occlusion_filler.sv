// Occlusion filler top
module occlusion_filler #(
  parameter int LANES = 16
) (
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // Vector input, west
  input  logic [31:0]   vec_in_data,
  input  logic          vec_in_valid,
  output logic          vec_in_ready,
  input  logic          vec_in_row_start,

  // Filled output, east
  output logic [31:0]   vec_out_data,
  output logic          vec_out_valid,

  // Patch request, north
  output logic [47:0]   patch_req_data,
  output logic          patch_req_valid,
  input  logic          patch_req_ready,

  // Patch response, north
  input  logic [143:0]  patch_rsp_data,
  input  logic          patch_rsp_valid,
  output logic          patch_rsp_credit,

  // Configuration ring
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid
);

  localparam int SLOT_LANES = LANES / 2;

  logic core_reset_n;
  logic ring_reset_n;

  // Ring side of the configuration
  logic        ring_cfg_enable;
  logic [15:0] ring_cfg_threshold;
  logic [11:0] ring_cfg_distance;
  logic [3:0]  ring_cfg_steps;
  logic [19:0] ring_cfg_frame_gap;
  logic [10:0] ring_cfg_budget;
  logic [10:0] ring_st_row_candidates;
  logic [7:0]  ring_st_row_fallbacks;
  logic [7:0]  ring_st_row_overruns;
  logic [15:0] ring_st_short_rows;
  logic [15:0] ring_st_long_rows;
  logic [15:0] ring_st_row_time;

  // Configuration and status in core_clk
  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [11:0] cfg_distance;
  logic [3:0]  cfg_steps;
  logic [19:0] cfg_frame_gap;
  logic [10:0] cfg_budget;
  logic [10:0] st_row_candidates;
  logic [7:0]  st_row_fallbacks;
  logic [7:0]  st_row_overruns;
  logic [15:0] st_short_rows;
  logic [15:0] st_long_rows;
  logic [15:0] st_row_time;

  // Row schedule
  logic        row_start;
  logic [8:0]  input_base_next;
  logic [7:0]  input_columns;
  logic [7:0]  input_labelled;
  logic        input_long;
  logic        input_settled;
  logic        proc_start;
  logic        proc_active;
  logic [3:0]  proc_slot;
  logic [8:0]  proc_base;
  logic [6:0]  proc_row;
  logic [2:0]  proc_up;
  logic [1:0]  proc_down;
  logic [7:0]  proc_labelled;
  logic [79:0] slot_columns;
  logic [15:0] row_threshold;
  logic [11:0] row_distance;
  logic [3:0]  row_steps;
  logic [10:0] row_budget;
  logic        out_start;
  logic [8:0]  out_base;
  logic [7:0]  out_columns;

  // Window access
  logic         out_read;
  logic [8:0]   out_read_address;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [8:0]   write_address;
  logic [31:0]  write_data;
  logic         write_grant;
  logic         step_read;
  logic [1:0]   step_bank;
  logic [8:0]   step_address;
  logic         step_grant;
  logic         wide_read;
  logic [8:0]   wide_address;
  logic         wide_grant;
  logic [127:0] bank_data;

  // Search, queue and decision
  logic [4:0]  queue_free;
  logic        push_valid;
  logic        push_first;
  logic [21:0] push_vector;
  logic [7:0]  push_column;
  logic        push_side;
  logic        push_commit;
  logic        push_tentative;
  logic        commit;
  logic [21:0] commit_fallback;
  logic        commit_fallback_found;
  logic        drop;
  logic        commit_late;
  logic        decision_valid;
  logic [7:0]  decision_column;
  logic        decision_side;
  logic [21:0] decision_vector;
  logic        decision_fallback_found;
  logic        decision_ready;
  logic        request_available;
  logic [21:0] request_vector;
  logic [7:0]  request_column;
  logic        request_side;
  logic        request_first;
  logic        request_take;
  logic        request_drop;
  logic [21:0] verdict_vector;
  logic [7:0]  verdict_column;
  logic        verdict_side;
  logic        verdict_first;
  logic        verdict_last;
  logic        verdict_cancelled;
  logic        verdict_held;
  logic [21:0] verdict_fallback;
  logic        verdict_fallback_found;

  // Patch issue and verify
  logic             issue_valid;
  logic [7:0]       issue_frac;
  logic             issue_first;
  logic [1:0]       row_valid;
  logic [1:0]       row_first;
  logic [1:0]       row_last;
  logic [1:0][71:0] row_pels_a;
  logic [1:0][71:0] row_pels_b;
  logic [1:0][7:0]  slot_frac;
  logic [1:0]       slot_first;
  logic [1:0][SLOT_LANES-1:0][7:0] difference;
  logic [1:0]       done;
  logic [1:0][13:0] sad;
  logic [1:0]       below_threshold;
  logic [1:0]       below_best;
  logic [13:0]      best_sad;
  logic             verdict_valid;
  logic [13:0]      verdict_sad;
  logic             verdict_best;

  // Synchronize resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Configuration ring
  ring_node u_ring_node (
    .clk                    (ring_clk),
    .rst_n                  (ring_reset_n),
    .test_enable            (scan_en),
    .ring_in_data,
    .ring_in_valid,
    .ring_out_data,
    .ring_out_valid,
    .ring_cfg_enable,
    .ring_cfg_threshold,
    .ring_cfg_distance,
    .ring_cfg_steps,
    .ring_cfg_frame_gap,
    .ring_cfg_budget,
    .ring_st_row_candidates,
    .ring_st_row_fallbacks,
    .ring_st_row_overruns,
    .ring_st_short_rows,
    .ring_st_long_rows,
    .ring_st_row_time
  );

  config_sync u_config_sync (
    .core_clk,
    .core_rst_n             (core_reset_n),
    .ring_clk,
    .ring_rst_n             (ring_reset_n),
    .test_enable            (scan_en),
    .ring_cfg_enable,
    .ring_cfg_threshold,
    .ring_cfg_distance,
    .ring_cfg_steps,
    .ring_cfg_frame_gap,
    .ring_cfg_budget,
    .cfg_enable,
    .cfg_threshold,
    .cfg_distance,
    .cfg_steps,
    .cfg_frame_gap,
    .cfg_budget,
    .st_row_candidates,
    .st_row_fallbacks,
    .st_row_overruns,
    .st_short_rows,
    .st_long_rows,
    .st_row_time,
    .ring_st_row_candidates,
    .ring_st_row_fallbacks,
    .ring_st_row_overruns,
    .ring_st_short_rows,
    .ring_st_long_rows,
    .ring_st_row_time
  );

  // Row schedule and frame tracking
  row_control u_row_control (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .vec_in_row_start,
    .cfg_enable,
    .cfg_threshold,
    .cfg_distance,
    .cfg_steps,
    .cfg_frame_gap,
    .cfg_budget,
    .input_columns,
    .input_labelled,
    .input_long,
    .input_settled,
    .row_start,
    .input_base_next,
    .proc_start,
    .proc_active,
    .proc_slot,
    .proc_base,
    .proc_row,
    .proc_up,
    .proc_down,
    .proc_labelled,
    .slot_columns,
    .row_threshold,
    .row_distance,
    .row_steps,
    .row_budget,
    .out_start,
    .out_base,
    .out_columns,
    .st_short_rows,
    .st_long_rows
  );

  // Vector window
  vector_window u_vector_window (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .vec_in_data,
    .vec_in_valid,
    .vec_in_ready,
    .vec_in_row_start,
    .input_base_next,
    .input_columns,
    .input_labelled,
    .input_long,
    .input_settled,
    .out_read,
    .out_read_address,
    .write_valid,
    .write_bank,
    .write_address,
    .write_data,
    .write_grant,
    .step_read,
    .step_bank,
    .step_address,
    .step_grant,
    .wide_read,
    .wide_address,
    .wide_grant,
    .bank_data
  );

  // Directional search
  block_search u_block_search (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .row_start,
    .proc_start,
    .proc_active,
    .proc_slot,
    .proc_base,
    .proc_up,
    .proc_down,
    .slot_columns,
    .row_distance,
    .row_steps,
    .row_budget,
    .step_read,
    .step_bank,
    .step_address,
    .step_grant,
    .wide_read,
    .wide_address,
    .wide_grant,
    .bank_data,
    .queue_free,
    .push_valid,
    .push_first,
    .push_vector,
    .push_column,
    .push_side,
    .push_commit,
    .push_tentative,
    .commit,
    .commit_fallback,
    .commit_fallback_found,
    .drop,
    .decision_valid,
    .decision_column,
    .decision_side,
    .decision_vector,
    .decision_fallback_found,
    .decision_ready
  );

  // Candidate queue
  candidate_queue u_candidate_queue (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .row_start,
    .push_valid,
    .push_first,
    .push_vector,
    .push_column,
    .push_side,
    .push_commit,
    .push_tentative,
    .commit,
    .commit_fallback,
    .commit_fallback_found,
    .drop,
    .queue_free,
    .commit_late,
    .request_available,
    .request_vector,
    .request_column,
    .request_side,
    .request_first,
    .request_drop,
    .request_take,
    .verdict_valid,
    .verdict_vector,
    .verdict_column,
    .verdict_side,
    .verdict_first,
    .verdict_last,
    .verdict_cancelled,
    .verdict_held,
    .verdict_fallback,
    .verdict_fallback_found
  );

  // Patch request port
  patch_request u_patch_request (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .row_start,
    .proc_row,
    .request_available,
    .request_vector,
    .request_column,
    .request_side,
    .request_first,
    .request_drop,
    .request_take,
    .patch_req_data,
    .patch_req_valid,
    .patch_req_ready,
    .issue_valid,
    .issue_frac,
    .issue_first
  );

  // Patch buffers
  patch_buffer u_patch_buffer (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .patch_rsp_data,
    .patch_rsp_valid,
    .patch_rsp_credit,
    .issue_valid,
    .issue_frac,
    .issue_first,
    .row_valid,
    .row_first,
    .row_last,
    .row_pels_a,
    .row_pels_b,
    .slot_frac,
    .slot_first
  );

  // Verify lanes, one pel column of one slot each
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SLOT = lane / SLOT_LANES;
    localparam int COLUMN = lane % SLOT_LANES;

    verify_lane u_verify_lane (
      .clk                  (core_clk),
      .rst_n                (core_reset_n),
      .pels_a               (row_pels_a[SLOT][8*COLUMN +: 16]),
      .pels_b               (row_pels_b[SLOT][8*COLUMN +: 16]),
      .frac                 (slot_frac[SLOT]),
      .difference           (difference[SLOT][COLUMN])
    );
  end

  // Block SAD, one accumulator a slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    sad_accumulator u_sad_accumulator (
      .clk                  (core_clk),
      .rst_n                (core_reset_n),
      .test_enable            (scan_en),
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

  // Candidate verdict
  verdict_stage u_verdict_stage (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .done,
    .sad,
    .below_threshold,
    .below_best,
    .slot_first,
    .best_sad,
    .verdict_valid,
    .verdict_sad,
    .verdict_best
  );

  // Fill decision and write-back
  fill_decision u_fill_decision (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .row_start,
    .proc_start,
    .proc_active,
    .proc_base,
    .proc_labelled,
    .verdict_valid,
    .verdict_sad,
    .verdict_best,
    .verdict_vector,
    .verdict_column,
    .verdict_side,
    .verdict_first,
    .verdict_last,
    .verdict_cancelled,
    .verdict_held,
    .verdict_fallback,
    .verdict_fallback_found,
    .commit,
    .drop,
    .commit_late,
    .decision_valid,
    .decision_column,
    .decision_side,
    .decision_vector,
    .decision_fallback_found,
    .decision_ready,
    .write_valid,
    .write_bank,
    .write_address,
    .write_data,
    .write_grant,
    .st_row_candidates,
    .st_row_fallbacks,
    .st_row_overruns,
    .st_row_time
  );

  // Filled output
  vector_output u_vector_output (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .out_start,
    .out_base,
    .out_columns,
    .out_read,
    .out_read_address,
    .bank_data,
    .vec_out_data,
    .vec_out_valid
  );

  // Leave scan chains to the flow
  assign scan_out = 8'h00;

endmodule
