// Fetch unit model

module fetch_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int           cycle,
  input  real          drive_delay_ns,
  input  logic [47:0]  patch_req_data,
  input  logic         patch_req_valid,
  output logic         patch_req_ready,
  output logic [143:0] patch_rsp_data,
  output logic         patch_rsp_valid,
  input  logic         patch_rsp_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  import case_data::*;

  localparam int QUEUE_DEPTH = 32;
  localparam int CREDITS = 18;
  localparam int PATCH_ROWS = 9;
  localparam logic [143:0] IDLE_DATA = {18{8'hA5}};

  int latency = 40;
  int stall_end = -1;
  int event_index = 0;

  // Field counter
  int field = 0;
  int row_starts = 0;
  int field_steps [$];

  // Request queue
  logic [47:0] queue_request [QUEUE_DEPTH];
  int queue_frame [QUEUE_DEPTH];
  int queue_start [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_count = 0;
  int row_index = 0;
  int credits = CREDITS;
  bit sending = 1'b0;

  // Request checking
  int expected_index = 0;
  bit request_held = 1'b0;
  logic [47:0] held_request = '0;

  initial begin
    patch_req_ready = 1'b0;
    patch_rsp_valid = 1'b0;
    patch_rsp_data = IDLE_DATA;
  end

  // Response row of a queued request
  function automatic logic [143:0] response_row(logic [47:0] request, int frame, int row);
    logic [143:0] data;
    int frame_a;
    int frame_b;
    int a_x;
    int a_y;
    int b_x;
    int b_y;
    frame_a = request[47] ? frame : frame - 1;
    frame_b = request[47] ? frame + 1 : frame - 2;
    a_x = int'($signed(request[11:0]));
    a_y = int'($signed(request[22:12]));
    b_x = int'($signed(request[34:23]));
    b_y = int'($signed(request[46:35]));
    for (int j = 0; j < 9; j++) begin
      data[8 * j +: 8] = 8'(pix(frame_a, a_x + j, a_y + row));
      data[72 + 8 * j +: 8] = 8'(pix(frame_b, b_x + j, b_y + row));
    end
    return data;
  endfunction

  // Apply the fetch events of this cycle
  task automatic apply_events();
    while (event_index < event_count && event_cycle(event_index) <= cycle) begin
      case (event_kind(event_index))
        KIND_ROW: begin
          row_starts++;
          while (field_steps.size() > 0 && field_steps[0] == row_starts) begin
            field++;
            void'(field_steps.pop_front());
            $display("cycle %0d: fetch field counter now %0d", cycle, field);
          end
          if (event_value(event_index)[0]) field_steps.push_back(row_starts + 4);
        end
        KIND_FETCH_LATENCY: begin
          latency = event_arg(event_index);
          $display("cycle %0d: fetch latency now %0d", cycle, latency);
        end
        KIND_FETCH_STALL: begin
          stall_end = cycle + event_arg(event_index);
          $display("cycle %0d: fetch stalls for %0d cycles", cycle, event_arg(event_index));
        end
        default: ;
      endcase
      event_index++;
    end
  endtask

  // Drive ready and at most one response row
  task automatic drive_cycle();
    apply_events();
    patch_req_ready = cycle >= stall_end && queue_count < QUEUE_DEPTH;
    sending = queue_count > 0 && cycle >= queue_start[queue_head] && credits > 0;
    patch_rsp_valid = sending;
    if (sending)
      patch_rsp_data = response_row(queue_request[queue_head], queue_frame[queue_head], row_index);
    else
      patch_rsp_data = IDLE_DATA;
  endtask

  // Find the request in the expected stream
  function automatic int row_after(int index);
    int next = index;
    while (next < request_count && !expected_requests[next][48]) next++;
    return next + 1;
  endfunction

  // Skip the rest of a run of optional requests, which never ends past its row
  function automatic int run_after(int index);
    int next = index;
    while (next < request_count && expected_requests[next][50] && !expected_requests[next][48]) next++;
    return next + 1;
  endfunction

  task automatic check_request(logic [47:0] request);
    int next;
    if (expected_index < request_count && expected_requests[expected_index][47:0] == request) begin
      if (expected_requests[expected_index][50])
        $display("cycle %0d: optional request %0d taken", cycle, expected_index);
      expected_index++;
      requests_matched++;
      return;
    end

    // Skip the unrequested part of an optional run, and rows that may be cut,
    // when the request opens a later row
    next = expected_index;
    while (next < request_count && (expected_requests[next][50] || expected_requests[next][49])) begin
      next = expected_requests[next][50] ? run_after(next) : row_after(next);
      if (next < request_count && expected_requests[next][47:0] == request) begin
        $display("cycle %0d: requests %0d to %0d skipped as optional or cut, stream goes on with request %0d",
                 cycle, expected_index, next - 1, next);
        expected_index = next + 1;
        requests_matched++;
        return;
      end
    end

    if (expected_index < request_count) begin
      mismatch("request", $sformatf("cycle %0d patch_req_data: request %0d expected %s, got %s", cycle,
                                    expected_index, request_text(expected_requests[expected_index][47:0]),
                                    request_text(request)));
      expected_index++;
    end else begin
      mismatch("request", $sformatf("cycle %0d patch_req_data: request %s beyond the %0d expected",
                                    cycle, request_text(request), request_count));
    end
  endtask

  // Take this cycle's transfers
  task automatic sample_cycle();
    logic [4:0] tail;
    if (!core_rst_n) begin
      queue_count = 0;
      row_index = 0;
      credits = CREDITS;
      request_held = 1'b0;
      return;
    end

    if (sending) begin
      credits--;
      row_index++;
      if (row_index == PATCH_ROWS) begin
        row_index = 0;
        queue_head = (queue_head + 1) % QUEUE_DEPTH;
        queue_count--;
      end
    end

    if (patch_rsp_credit) begin
      if (credits >= CREDITS)
        mismatch("credit", $sformatf("cycle %0d patch_rsp_credit: credit returned with all %0d credits home",
                                     cycle, CREDITS));
      else
        credits++;
    end

    // Check that a waiting request stays put
    if (request_held && (!patch_req_valid || patch_req_data != held_request))
      mismatch("request", $sformatf("cycle %0d patch_req_valid: request %s withdrawn or changed before transfer",
                                    cycle, request_text(held_request)));

    if (patch_req_valid && patch_req_ready) begin
      check_request(patch_req_data);
      tail = 5'(queue_head + queue_count);
      queue_request[tail] = patch_req_data;
      queue_frame[tail] = field + 2;
      queue_start[tail] = cycle + latency;
      queue_count++;
    end
    request_held = patch_req_valid && !patch_req_ready;
    held_request = patch_req_data;
  endtask

  // Report expected requests never issued
  task automatic final_check();
    int missing = 0;
    int first = -1;
    for (int i = expected_index; i < request_count; i++) begin
      if (!expected_requests[i][49] && !expected_requests[i][50]) begin
        missing++;
        if (first < 0) first = i;
      end
    end
    if (missing > 0)
      mismatch("request", $sformatf("end: %0d expected requests never issued, first is request %0d %s",
                                    missing, first, request_text(expected_requests[first][47:0])));
    $display("fetch: %0d requests matched, %0d of %0d expected consumed", requests_matched,
             expected_index, request_count);
  endtask

  initial begin
    int value;
    if ($value$plusargs("latency=%d", value)) latency = value;
    wait (loaded);
    forever begin
      @(posedge core_clk);
      /* verilator lint_off ZERODLY */
      #(drive_delay_ns);
      /* verilator lint_on ZERODLY */
      drive_cycle();
      @(negedge core_clk);
      sample_cycle();
    end
  end

endmodule
