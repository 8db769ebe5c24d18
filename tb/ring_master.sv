// Configuration ring master

module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  int         cycle,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import case_data::*;

  localparam logic [7:0] NODE = 8'h21;
  localparam logic [7:0] READ_FILL = 8'hA5;
  localparam int HISTORY = 8;
  localparam real DRIVE_DELAY_NS = 5.0;
  localparam int SYNC_EDGES = 2;

  // Command queue
  int command_kind [$];
  int command_register [$];
  logic [31:0] command_value [$];
  int event_index = 0;

  // Frame in progress
  bit frame_active = 1'b0;
  bit frame_broken = 1'b0;
  int frame_kind = 0;
  int frame_register = 0;
  logic [31:0] frame_value = '0;
  logic [7:0] frame_bytes [6];
  logic [7:0] frame_fill = '0;
  int frame_length = 6;
  int frame_position = 0;
  logic [31:0] read_data = '0;

  // Reset tracking
  int ring_cycle = 0;
  int release_cycle = 0;
  bit in_reset = 1'b0;
  int reset_falls;
  int falls_seen = 0;
  int falls_at_edge = 0;
  int release_edge = 0;
  realtime rise_time = -1.0;
  bit keep_frame = 1'b0;
  bit first_cycle = 1'b0;
  bit armed = 1'b0;
  bit last_valid = 1'b0;
  int frames_sent = 0;

  // Bytes driven in recent cycles
  logic history_valid [HISTORY];
  logic [7:0] history_data [HISTORY];
  bit history_care [HISTORY];
  int history_read [HISTORY];
  int history_edge [HISTORY];
  int history_kind [HISTORY];
  int history_register [HISTORY];
  logic [31:0] history_value [HISTORY];

  initial begin
    reset_falls = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 1'b0;
      history_data[i] = 8'h00;
      history_care[i] = 1'b0;
      history_read[i] = -1;
      history_edge[i] = 0;
      history_kind[i] = 0;
      history_register[i] = 0;
      history_value[i] = '0;
    end
    for (int i = 0; i < 6; i++) frame_bytes[i] = 8'h00;
  end

  // Catch reset pulses shorter than a ring cycle
  always @(negedge ring_rst_n) reset_falls <= reset_falls + 1;
  always @(posedge ring_rst_n) rise_time = $realtime;

  // Number the ring_clk edges after the reset pin rises, 0 while it is low
  task automatic count_edge();
    if (!ring_rst_n) begin
      release_edge = 0;
    end else if ($realtime == rise_time) begin
      // A release on the edge itself leaves the synchronizer's first sample open, so skip the check
      release_edge = SYNC_EDGES + 1;
      $display("ring cycle %0d: ring reset released on a ring_clk edge, first edges not checked", ring_cycle);
    end else if (reset_falls != falls_at_edge) begin
      release_edge = 1;
    end else if (release_edge <= SYNC_EDGES) begin
      release_edge++;
    end
    falls_at_edge = reset_falls;
  endtask

  // Queue the ring events that are due
  task automatic take_events(int now);
    while (event_index < event_count && event_cycle(event_index) <= now) begin
      case (event_kind(event_index))
        KIND_RING_WRITE, KIND_RING_READ, KIND_RING_READ_MAX, KIND_RING_FRAME, KIND_RING_LONG: begin
          command_kind.push_back(event_kind(event_index));
          command_register.push_back(event_arg(event_index));
          command_value.push_back(event_value(event_index));
        end
        KIND_RING_RESET: begin
          keep_frame = event_value(event_index)[0];
          first_cycle = event_value(event_index)[1];
        end
        default: ;
      endcase
      event_index++;
    end
  endtask

  function automatic bit is_read(int kind);
    return kind == KIND_RING_READ || kind == KIND_RING_READ_MAX;
  endfunction

  // Start the next queued frame
  task automatic start_frame();
    frame_kind = command_kind.pop_front();
    frame_register = command_register.pop_front();
    frame_value = command_value.pop_front();
    frame_bytes[0] = NODE;
    frame_length = 6;
    if (frame_kind == KIND_RING_LONG) begin
      frame_bytes[0] = frame_value[31:24];
      frame_bytes[1] = frame_value[23:16];
      for (int i = 2; i < 6; i++) frame_bytes[i] = frame_value[7:0];
      frame_fill = frame_value[7:0];
      frame_length = frame_register;
    end else if (frame_kind == KIND_RING_FRAME) begin
      frame_bytes[0] = 8'(frame_register >> 8);
      frame_bytes[1] = 8'(frame_register);
      for (int i = 0; i < 4; i++) frame_bytes[2 + i] = frame_value[8 * i +: 8];
    end else if (frame_kind == KIND_RING_WRITE) begin
      frame_bytes[1] = 8'h80 | 8'(frame_register & 'hF);
      for (int i = 0; i < 4; i++) frame_bytes[2 + i] = frame_value[8 * i +: 8];
    end else begin
      frame_bytes[1] = 8'(frame_register & 'hF);
      for (int i = 0; i < 4; i++) frame_bytes[2 + i] = READ_FILL;
    end
    frame_active = 1'b1;
    frame_broken = 1'b0;
    frame_position = 0;
    frames_sent++;
  endtask

  // Drive one ring cycle
  task automatic drive_cycle();
    logic [2:0] slot;
    bit reset_now;
    slot = 3'(ring_cycle);
    reset_now = !ring_rst_n || reset_falls != falls_seen;
    falls_seen = reset_falls;

    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    history_read[slot] = -1;

    // Note a reset, which drops the frame in progress unless told to keep sending
    if (reset_now && !in_reset) begin
      in_reset = 1'b1;
      armed = 1'b1;
      if (keep_frame)
        $display("ring cycle %0d: ring reset, frames go on across the release", ring_cycle);
      if (first_cycle)
        $display("ring cycle %0d: ring reset, the next frame starts in the first ring cycle after the release",
                 ring_cycle);
      if (frame_active && !keep_frame) begin
        frame_active = 1'b0;
        $display("ring cycle %0d: ring reset drops the frame to register %0d at byte %0d",
                 ring_cycle, frame_register, frame_position);
        if (is_read(frame_kind))
          mismatch("ring_read", $sformatf("ring cycle %0d: ring read of register %0d cut by ring reset",
                                          ring_cycle, frame_register));
      end
    end
    if (!reset_now && in_reset) begin
      in_reset = 1'b0;
      release_cycle = ring_cycle;
      if (frame_active)
        $display("ring cycle %0d: ring reset released at byte %0d of a frame", ring_cycle, frame_position);
    end

    // The node leaves reset two cycles after the pin, then needs one idle cycle.
    if (!frame_active && !last_valid && command_kind.size() > 0 && (!in_reset || keep_frame)
        && (keep_frame || first_cycle || ring_cycle >= release_cycle + 3)) begin
      if (first_cycle)
        $display("ring cycle %0d: frame to node 0x%02h starts %0d ring cycles after the ring reset release",
                 ring_cycle, command_kind[0] == KIND_RING_FRAME ? 8'(command_register[0] >> 8) : NODE,
                 ring_cycle - release_cycle);
      first_cycle = 1'b0;
      start_frame();
    end

    if (frame_active && (!in_reset || keep_frame)) begin

      // A frame that the node meets in reset is never answered
      if ((in_reset || ring_cycle < release_cycle + 3) && !frame_broken) begin
        frame_broken = 1'b1;
        if (is_read(frame_kind))
          mismatch("ring_read", $sformatf("ring cycle %0d: ring read of register %0d cut by ring reset",
                                          ring_cycle, frame_register));
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame_position < 6 ? frame_bytes[frame_position] : frame_fill;
      if (is_read(frame_kind) && frame_position >= 2 && !frame_broken)
        history_read[slot] = frame_position - 2;
      frame_position++;
      if (frame_position == frame_length) frame_active = 1'b0;
    end
    if (!in_reset && !frame_active && ring_cycle >= release_cycle + 3) keep_frame = 1'b0;

    history_valid[slot] = ring_in_valid;
    history_data[slot] = ring_in_data;
    history_care[slot] = !reset_now && ring_cycle >= release_cycle + 2;
    history_edge[slot] = release_edge;
    history_kind[slot] = frame_kind;
    history_register[slot] = frame_register;
    history_value[slot] = frame_value;
    last_valid = ring_in_valid;
  endtask

  // Compare ring_out with the byte sent two cycles before
  task automatic sample_cycle();
    logic [2:0] slot;
    logic [7:0] expected;
    if (!armed) return;

    if (!ring_rst_n) begin
      if (ring_out_valid || ring_out_data != 8'h00)
        mismatch("ring_reset", $sformatf("ring cycle %0d ring_out: valid %0d data 0x%02h during ring reset",
                                         ring_cycle, ring_out_valid, ring_out_data));
      return;
    end

    if (ring_cycle < 2) return;

    // Check that bytes taken on the first two edges after the release are dropped
    if (history_edge[3'(ring_cycle - 1)] <= SYNC_EDGES) begin
      if (ring_out_valid || ring_out_data != 8'h00)
        mismatch("ring_reset", $sformatf("ring cycle %0d ring_out: valid %0d data 0x%02h from a byte taken on edge %0d after the ring reset release",
                                         ring_cycle, ring_out_valid, ring_out_data, history_edge[3'(ring_cycle - 1)]));
      return;
    end

    slot = 3'(ring_cycle - 2);
    if (!history_care[slot]) return;

    if (ring_out_valid != history_valid[slot]) begin
      mismatch("ring_out", $sformatf("ring cycle %0d ring_out_valid: expected %0d, got %0d", ring_cycle,
                                     history_valid[slot], ring_out_valid));
      return;
    end
    if (!history_valid[slot]) return;

    if (history_read[slot] < 0) begin
      expected = history_data[slot];
      if (ring_out_data != expected)
        mismatch("ring_out", $sformatf("ring cycle %0d ring_out_data: expected 0x%02h, got 0x%02h",
                                       ring_cycle, expected, ring_out_data));
      return;
    end

    // Collect the read data as it passes
    read_data[8 * history_read[slot] +: 8] = ring_out_data;
    if (history_read[slot] == 3) check_read(history_kind[slot], history_register[slot],
                                            history_value[slot]);
  endtask

  task automatic check_read(int kind, int register_index, logic [31:0] value);
    if (kind == KIND_RING_READ) begin
      if (read_data != value)
        mismatch("ring_read", $sformatf("ring cycle %0d ring read of register %0d: expected 0x%08h, got 0x%08h",
                                        ring_cycle, register_index, value, read_data));
      else
        $display("ring cycle %0d: register %0d reads 0x%08h as expected", ring_cycle,
                 register_index, read_data);
    end else begin
      if (read_data[15:0] > value[15:0])
        mismatch("ring_read", $sformatf("ring cycle %0d ring read of register %0d: %0d above the limit %0d",
                                        ring_cycle, register_index, read_data[15:0], value[15:0]));
      else
        $display("ring cycle %0d: register %0d reads %0d (0x%08h), limit %0d", ring_cycle,
                 register_index, read_data[15:0], read_data, value[15:0]);
    end
    ring_reads_checked++;
  endtask

  // Report ring commands left undone
  task automatic final_check();
    int reads = 0;
    for (int i = 0; i < command_kind.size(); i++)
      if (is_read(command_kind[i])) reads++;
    if (frame_active && is_read(frame_kind)) reads++;
    if (reads > 0) mismatch("ring_read", $sformatf("end: %0d ring reads not done", reads));
    if (command_kind.size() > 0 || frame_active)
      $display("ring: %0d commands still queued at the end", command_kind.size());
    $display("ring: %0d frames sent, %0d reads checked", frames_sent, ring_reads_checked);
  endtask

  initial begin
    int now;
    wait (loaded);
    forever begin
      @(posedge ring_clk);
      now = cycle;
      count_edge();
      #(DRIVE_DELAY_NS);
      take_events(now);
      drive_cycle();
      @(negedge ring_clk);
      sample_cycle();
      ring_cycle++;
    end
  end

endmodule
