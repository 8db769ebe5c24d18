// Configuration and status crossing
module config_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,

  // Configuration, ring side
  input  logic        ring_cfg_enable,
  input  logic [15:0] ring_cfg_threshold,
  input  logic [11:0] ring_cfg_distance,
  input  logic [3:0]  ring_cfg_steps,
  input  logic [19:0] ring_cfg_frame_gap,
  input  logic [10:0] ring_cfg_budget,

  // Configuration, core side
  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [11:0] cfg_distance,
  output logic [3:0]  cfg_steps,
  output logic [19:0] cfg_frame_gap,
  output logic [10:0] cfg_budget,

  // Status, core side
  input  logic [10:0] st_row_candidates,
  input  logic [7:0]  st_row_fallbacks,
  input  logic [7:0]  st_row_overruns,
  input  logic [15:0] st_short_rows,
  input  logic [15:0] st_long_rows,
  input  logic [15:0] st_row_time,

  // Status, ring side
  output logic [10:0] ring_st_row_candidates,
  output logic [7:0]  ring_st_row_fallbacks,
  output logic [7:0]  ring_st_row_overruns,
  output logic [15:0] ring_st_short_rows,
  output logic [15:0] ring_st_long_rows,
  output logic [15:0] ring_st_row_time
);

  localparam int CFG_WIDTH = 64;
  localparam int STATUS_WIDTH = 75;

  // Configuration, ring to core

  logic [CFG_WIDTH-1:0] cfg_transfer;
  logic                 cfg_req;
  logic                 cfg_loaded;
  logic                 cfg_load;
  logic                 cfg_ack;
  logic                 cfg_ack_ring;
  logic                 cfg_req_core;
  logic                 cfg_capture;
  logic                 cfg_load_clk;

  // Synchronize the acknowledge into ring_clk
  bit_sync u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_ring)
  );

  // Step through load, settle and request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_load <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg_load <= !cfg_load && !cfg_loaded && !cfg_req && !cfg_ack_ring;
      cfg_loaded <= cfg_load;
      if (cfg_loaded) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_ring) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Load the transfer register while idle
  // It has no reset, so that a ring reset cannot change a set that the core is capturing,
  // and its load strobe is a register, which stays low during ring reset.
  clock_gate u_cfg_load_gate (
    .clk        (ring_clk),
    .enable     (cfg_load),
    .test_enable,
    .gated_clk  (cfg_load_clk)
  );

  always_ff @(posedge cfg_load_clk) begin
    cfg_transfer <= {ring_cfg_enable, ring_cfg_threshold, ring_cfg_distance,
                     ring_cfg_steps, ring_cfg_frame_gap, ring_cfg_budget};
  end

  // Synchronize the request into core_clk
  bit_sync u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  // Acknowledge follows the request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_core;
    end
  end

  // Capture the set on the rising request
  // Keep the set on core_clk, since its reset value is nonzero. Two-state
  // simulation starts the synchronized reset low without an edge, so a gated
  // register would not take its reset value until its gate opened.
  assign cfg_capture = cfg_req_core && !cfg_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b1;
      cfg_threshold <= 16'd1024;
      cfg_distance <= 12'd8;
      cfg_steps <= 4'd8;
      cfg_frame_gap <= 20'd20000;
      cfg_budget <= 11'd1100;
    end else if (cfg_capture) begin
      {cfg_enable, cfg_threshold, cfg_distance, cfg_steps, cfg_frame_gap, cfg_budget} <= cfg_transfer;
    end
  end

  // Status, core to ring

  logic [STATUS_WIDTH-1:0] status_transfer;
  logic                    status_req;
  logic                    status_loaded;
  logic                    status_load;
  logic [5:0]              status_holdoff;
  logic                    status_ack;
  logic                    status_ack_core;
  logic                    status_req_ring;
  logic                    status_capture;
  logic                    holdoff_count;
  logic                    holdoff_clk;
  logic                    status_load_clk;
  logic                    status_capture_clk;

  // Synchronize the acknowledge into core_clk
  bit_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // Hold off after core reset
  // A request cut short by core reset can still be captured on the ring side up to
  // three ring cycles later, so the transfer register must not change for 32 core cycles.
  assign holdoff_count = !status_holdoff[5];

  clock_gate u_holdoff_gate (
    .clk        (core_clk),
    .enable     (holdoff_count),
    .test_enable,
    .gated_clk  (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_holdoff <= 6'd0;
    end else begin
      status_holdoff <= status_holdoff + 6'd1;
    end
  end

  // Step through load, settle and request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_load <= 1'b0;
      status_loaded <= 1'b0;
      status_req <= 1'b0;
    end else begin
      status_load <= status_holdoff[5] && !status_load && !status_loaded && !status_req && !status_ack_core;
      status_loaded <= status_load;
      if (status_loaded) begin
        status_req <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

  // Load the transfer register while idle
  // It has no reset, so that a core reset cannot change a set that the ring side is capturing.
  clock_gate u_status_load_gate (
    .clk        (core_clk),
    .enable     (status_load),
    .test_enable,
    .gated_clk  (status_load_clk)
  );

  always_ff @(posedge status_load_clk) begin
    status_transfer <= {st_row_candidates, st_row_fallbacks, st_row_overruns,
                        st_short_rows, st_long_rows, st_row_time};
  end

  // Synchronize the request into ring_clk
  bit_sync u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_req),
    .q     (status_req_ring)
  );

  // Acknowledge follows the request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_ring;
    end
  end

  // Capture the set on the rising request
  assign status_capture = status_req_ring && !status_ack;

  clock_gate u_status_capture_gate (
    .clk        (ring_clk),
    .enable     (status_capture),
    .test_enable,
    .gated_clk  (status_capture_clk)
  );

  always_ff @(posedge status_capture_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_st_row_candidates <= 11'd0;
      ring_st_row_fallbacks <= 8'd0;
      ring_st_row_overruns <= 8'd0;
      ring_st_short_rows <= 16'd0;
      ring_st_long_rows <= 16'd0;
      ring_st_row_time <= 16'd0;
    end else begin
      {ring_st_row_candidates, ring_st_row_fallbacks, ring_st_row_overruns,
       ring_st_short_rows, ring_st_long_rows, ring_st_row_time} <= status_transfer;
    end
  end

endmodule
