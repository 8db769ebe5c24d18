// Test case data and shared checks

package case_data;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int EVENT_DEPTH = 1 << 16;
  localparam int ENTRY_DEPTH = 1 << 20;
  localparam int OUTPUT_DEPTH = 1 << 20;
  localparam int REQUEST_DEPTH = 1 << 18;
  localparam int DETAIL_LIMIT = 5;

  localparam int KIND_ROW = 'h01;
  localparam int KIND_RING_WRITE = 'h02;
  localparam int KIND_CORE_RESET = 'h03;
  localparam int KIND_RING_RESET = 'h04;
  localparam int KIND_RING_READ = 'h05;
  localparam int KIND_RING_READ_MAX = 'h06;
  localparam int KIND_RING_FRAME = 'h07;
  localparam int KIND_FETCH_LATENCY = 'h08;
  localparam int KIND_FETCH_STALL = 'h09;
  localparam int KIND_RING_LONG = 'h0A;
  localparam int KIND_END = 'h0F;

  localparam int FRAME_WIDTH = 1366;
  localparam int FRAME_HEIGHT = 768;

  // Each word is one bit wider than its file format. The top bit marks a
  // word that the file did not fill, which gives the count of each file.
  logic [96:0] events [EVENT_DEPTH];
  logic [32:0] entries [ENTRY_DEPTH];
  logic [64:0] expected_output [OUTPUT_DEPTH];
  logic [64:0] expected_requests [REQUEST_DEPTH];

  int event_count = 0;
  int entry_count = 0;
  int output_count = 0;
  int request_count = 0;
  int end_cycle = -1;
  bit loaded = 1'b0;
  string test_name = "";

  int mismatches = 0;
  int outputs_checked = 0;
  int requests_matched = 0;
  int ring_reads_checked = 0;

  // Report a mismatch, in detail for the first few of each check
  int check_counts [string];

  function automatic void mismatch(string check, string text);
    mismatches++;
    if (!check_counts.exists(check)) check_counts[check] = 0;
    check_counts[check]++;
    if (check_counts[check] <= DETAIL_LIMIT)
      $display("MISMATCH %s %0d: %s", check, check_counts[check], text);
    else if (check_counts[check] == DETAIL_LIMIT + 1)
      $display("MISMATCH %s: further mismatches of this check are counted only", check);
  endfunction

  function automatic void report_mismatches();
    foreach (check_counts[check])
      $display("mismatches of %s: %0d", check, check_counts[check]);
  endfunction

  // Event fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int event_kind(int index);
    return int'(events[index][95:88]);
  endfunction

  function automatic int event_arg(int index);
    return int'(events[index][87:64]);
  endfunction

  function automatic logic [31:0] event_value(int index);
    return events[index][63:32];
  endfunction

  function automatic int event_cycle(int index);
    return int'(events[index][31:0]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Frame store pel with edge replication
  function automatic int pix(int frame, int x, int y);
    int column;
    int row;
    column = x < 0 ? 0 : (x > FRAME_WIDTH - 1 ? FRAME_WIDTH - 1 : x);
    row = y < 0 ? 0 : (y > FRAME_HEIGHT - 1 ? FRAME_HEIGHT - 1 : y);
    return ((3 * column + 5 * row + 11 * frame)
            ^ ((column * row) >> 5)
            ^ ((((column >> 3) * (row >> 3)) + 7 * frame) << 1)) & 255;
  endfunction

  // Readable forms of entries and requests
  function automatic string entry_text(logic [31:0] entry);
    return $sformatf("0x%08h (v %0d,%0d label %0d class 0x%02h)", entry,
                     $signed(entry[31:21]), $signed(entry[20:10]), entry[9:6], entry[5:0]);
  endfunction

  function automatic string request_text(logic [47:0] request);
    return $sformatf("0x%012h (side %0d a %0d,%0d b %0d,%0d)", request, request[47],
                     $signed(request[11:0]), $signed(request[22:12]),
                     $signed(request[34:23]), $signed(request[46:35]));
  endfunction

  // Count the words that a file filled
  function automatic int filled_events();
    int count = 0;
    while (count < EVENT_DEPTH && !events[count][96]) count++;
    return count;
  endfunction

  function automatic int filled_entries();
    int count = 0;
    while (count < ENTRY_DEPTH && !entries[count][32]) count++;
    return count;
  endfunction

  function automatic int filled_outputs();
    int count = 0;
    while (count < OUTPUT_DEPTH && !expected_output[count][64]) count++;
    return count;
  endfunction

  function automatic int filled_requests();
    int count = 0;
    while (count < REQUEST_DEPTH && !expected_requests[count][64]) count++;
    return count;
  endfunction

  // Fail early on a missing case file
  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("case file %s cannot be read", path);
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load the case named by +test
  function automatic bit load_case(string name);
    string folder;
    int row_entries = 0;
    int end_index = 0;
    test_name = name;
    folder = {"tests/cases/", name, "/"};

    if (!readable({folder, "events.hex"}) || !readable({folder, "entries.hex"})
        || !readable({folder, "expect_out.hex"}) || !readable({folder, "expect_req.hex"}))
      return 1'b0;

    for (int i = 0; i < EVENT_DEPTH; i++) events[i] = {1'b1, 96'b0};
    for (int i = 0; i < ENTRY_DEPTH; i++) entries[i] = {1'b1, 32'b0};
    for (int i = 0; i < OUTPUT_DEPTH; i++) expected_output[i] = {1'b1, 64'b0};
    for (int i = 0; i < REQUEST_DEPTH; i++) expected_requests[i] = {1'b1, 64'b0};

    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "entries.hex"}, entries);
    $readmemh({folder, "expect_out.hex"}, expected_output);
    $readmemh({folder, "expect_req.hex"}, expected_requests);

    event_count = filled_events();
    entry_count = filled_entries();
    output_count = filled_outputs();
    request_count = filled_requests();

    // Drop the all-ones end markers
    if (output_count > 0 && expected_output[output_count - 1][63:0] == '1) output_count--;
    if (request_count > 0 && expected_requests[request_count - 1][63:0] == '1) request_count--;

    // Check the case for an END event and enough entries
    for (int i = 0; i < event_count; i++) begin
      if (i > 0 && event_cycle(i) < event_cycle(i - 1)) begin
        $display("case %s: event %0d is out of cycle order", name, i);
        return 1'b0;
      end
      if (event_kind(i) == KIND_ROW) row_entries += event_arg(i);
      if (event_kind(i) == KIND_END && end_cycle < 0) begin
        end_cycle = event_cycle(i);
        end_index = i;
      end
    end
    if (end_cycle < 0) begin
      $display("case %s: no END event", name);
      return 1'b0;
    end
    if (row_entries != entry_count) begin
      $display("case %s: ROW events offer %0d entries, entries.hex holds %0d", name, row_entries, entry_count);
      return 1'b0;
    end
    if (event_arg(end_index) * 171 != output_count || int'(event_value(end_index)) != request_count) begin
      $display("case %s: END gives %0d output rows and %0d requests, the files hold %0d entries and %0d requests",
               name, event_arg(end_index), event_value(end_index), output_count, request_count);
      return 1'b0;
    end
    if (output_count % 171 != 0) begin
      $display("case %s: expect_out.hex holds %0d entries, not whole rows", name, output_count);
      return 1'b0;
    end

    $display("case %s: %0d events, %0d entries, %0d output rows, %0d requests, end at cycle %0d",
             name, event_count, entry_count, output_count / 171, request_count, end_cycle);
    loaded = 1'b1;
    return 1'b1;
  endfunction

endpackage
