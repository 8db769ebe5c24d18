// Four-state run after reset

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_PERIOD = 4.1665;
  localparam real RING_HALF_PERIOD = 20.0;
  localparam real RING_PHASE = 13.7;
  localparam real DRIVE_DELAY = 1.0;

  localparam int COLUMNS = 171;
  localparam int ROW_PERIOD = 800;
  localparam int FRAME_GAP = 1500;
  localparam int THRESHOLD = 3000;
  localparam int CREDITS = 18;
  localparam int FETCH_LATENCY = 30;
  localparam int FETCH_DEPTH = 32;
  localparam int REPORT_LIMIT = 20;
  localparam logic [7:0] NODE = 8'h21;
  localparam logic [7:0] OTHER_NODE = 8'h35;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [31:0]  vec_in_data = '0;
  logic         vec_in_valid = 1'b0;
  logic         vec_in_ready;
  logic         vec_in_row_start = 1'b0;
  logic [31:0]  vec_out_data;
  logic         vec_out_valid;
  logic [47:0]  patch_req_data;
  logic         patch_req_valid;
  logic         patch_req_ready = 1'b0;
  logic [143:0] patch_rsp_data = '0;
  logic         patch_rsp_valid = 1'b0;
  logic         patch_rsp_credit;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [7:0]   scan_out;

  occlusion_filler dut (
    .core_clk,
    .core_rst_n,
    .ring_clk,
    .ring_rst_n,
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out,
    .vec_in_data,
    .vec_in_valid,
    .vec_in_ready,
    .vec_in_row_start,
    .vec_out_data,
    .vec_out_valid,
    .patch_req_data,
    .patch_req_valid,
    .patch_req_ready,
    .patch_rsp_data,
    .patch_rsp_valid,
    .patch_rsp_credit,
    .ring_in_data,
    .ring_in_valid,
    .ring_out_data,
    .ring_out_valid
  );

  // Clocks
  always #(CORE_HALF_PERIOD) core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
  end

  int cycle = 0;
  int ring_cycle = 0;
  bit resets_acted = 1'b0;
  bit finished = 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic core_wait_until(int target);
    while (cycle < target) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  // Vector entries
  // Every row has a covering band moving left, an uncovering band moving right,
  // a labelled block with a zero vector and background vectors that vary by
  // column, so the search finds several distinct candidates a block.
  function automatic logic [31:0] entry(int frame, int row, int column);
    logic [10:0] vx;
    logic [10:0] vy;
    logic [3:0] label;
    logic [5:0] error_class;
    int mix;
    mix = (frame * 7919 + row * 131 + column * 37) % 1021;
    vx = 11'(mix % 17 - 8);
    vy = 11'((mix / 17) % 9 - 4);
    label = 4'd0;
    error_class = 6'(mix % 64);
    if (column >= 40 && column < 44) begin
      vx = -11'sd28;
      vy = 11'sd4;
      label = 4'd1;
    end else if (column >= 120 && column < 123) begin
      vx = 11'sd24;
      vy = -11'sd6;
      label = 4'd2;
    end else if (column == 90) begin
      vx = 11'd0;
      vy = 11'd0;
      label = 4'd1;
    end else if (mix % 13 == 0) begin
      label = 4'(5 + mix % 9);
    end
    return {vx, vy, label, error_class};
  endfunction

  // Pels of the four frames of the pair
  function automatic logic [7:0] pel(int frame, int x, int y);
    return 8'(x * 3 + y * 5 + frame * 7 + ((x * y) >>> 3));
  endfunction

  // Send one row with a row start
  task automatic send_row(int frame, int row, int entries);
    int column;
    vec_in_row_start = 1'b1;
    core_wait(1);
    vec_in_row_start = 1'b0;
    column = 0;
    while (column < entries) begin
      if (column % 50 == 17) begin
        vec_in_valid = 1'b0;
        core_wait(2);
      end
      vec_in_valid = 1'b1;
      vec_in_data = entry(frame, row, column);
      @(posedge core_clk);
      if (vec_in_ready) begin
        column++;
      end
      #(DRIVE_DELAY);
    end
    vec_in_valid = 1'b0;
    vec_in_data = '0;
  endtask

  // Offer entries from the first cycle after a core reset, before any row start
  task automatic offer_stray_entries(int cycles);
    vec_in_valid = 1'b1;
    vec_in_data = 32'h1234_5678;
    core_wait(cycles);
    vec_in_valid = 1'b0;
    vec_in_data = '0;
  endtask

  // Send a frame of rows after a gap that starts it
  task automatic send_frame(int frame, int rows, int gap);
    int start;
    start = cycle + gap;
    for (int row = 0; row < rows; row++) begin
      core_wait_until(start + row * ROW_PERIOD);
      $display("cycle %0d: frame %0d row %0d", cycle, frame, row);
      send_row(frame, row, row == 3 ? COLUMNS - 1 : row == 4 ? COLUMNS + 2 : COLUMNS);
    end
  endtask

  // Ring frames
  // Send six bytes, byte 0 in the low bits
  task automatic ring_frame(logic [47:0] bytes);
    for (int k = 0; k < 6; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8 * k +: 8];
      ring_wait(1);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_wait(2);
  endtask

  task automatic ring_write(logic [7:0] node, logic [3:0] index, logic [31:0] value);
    ring_frame({value, 4'h8, index, node});
  endtask

  task automatic ring_read(logic [3:0] index);
    ring_frame({32'h0000_0000, 4'h0, index, NODE});
  endtask

  // Wait out the reset synchronizer and the idle cycle that arms the node
  task automatic ring_program();
    ring_wait(4);
    ring_write(NODE, 4'd4, FRAME_GAP);
    ring_write(NODE, 4'd1, THRESHOLD);
    ring_write(OTHER_NODE, 4'd1, 32'h0000_0001);
    ring_read(4'd4);
  endtask

  // Fetch unit
  logic [47:0] fetch_queue [FETCH_DEPTH];
  int fetch_ready_cycle [FETCH_DEPTH];
  int fetch_head = 0;
  int fetch_count = 0;
  int fetch_row = 0;
  int credits = CREDITS;

  int transfers_in = 0;
  int outputs = 0;
  int requests = 0;
  int response_rows = 0;
  int credits_returned = 0;
  int ring_bytes_out = 0;

  function automatic logic [143:0] response_row(logic [47:0] request, int row);
    logic [143:0] data;
    int a_x;
    int a_y;
    int b_x;
    int b_y;
    int frame_a;
    int frame_b;
    a_x = int'($signed(request[11:0]));
    a_y = int'($signed(request[22:12]));
    b_x = int'($signed(request[34:23]));
    b_y = int'($signed(request[46:35]));
    frame_a = request[47] ? 2 : 1;
    frame_b = request[47] ? 3 : 0;
    for (int j = 0; j < 9; j++) begin
      data[8 * j +: 8] = pel(frame_a, a_x + j, a_y + row);
      data[72 + 8 * j +: 8] = pel(frame_b, b_x + j, b_y + row);
    end
    return data;
  endfunction

  // Drive ready and one response row a cycle
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    patch_req_ready = core_rst_n && fetch_count < FETCH_DEPTH && (cycle % 97) >= 6;
    patch_rsp_valid = core_rst_n && fetch_count > 0 && credits > 0 && cycle >= fetch_ready_cycle[fetch_head];
    patch_rsp_data = patch_rsp_valid ? response_row(fetch_queue[fetch_head], fetch_row) : '0;
  end

  // Take requests, rows and credits
  // The fetch unit resets with core_rst_n and drops its queue and any partly sent response.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      fetch_count = 0;
      fetch_row = 0;
      credits = CREDITS;
    end else begin
      if (patch_rsp_valid) begin
        credits--;
        response_rows++;
        fetch_row++;
        if (fetch_row == 9) begin
          fetch_row = 0;
          fetch_head = (fetch_head + 1) % FETCH_DEPTH;
          fetch_count--;
        end
      end
      if (patch_rsp_credit === 1'b1) begin
        credits++;
        credits_returned++;
      end
      if (patch_req_valid === 1'b1 && patch_req_ready) begin
        fetch_queue[(fetch_head + fetch_count) % FETCH_DEPTH] = patch_req_data;
        fetch_ready_cycle[(fetch_head + fetch_count) % FETCH_DEPTH] = cycle + FETCH_LATENCY;
        fetch_count++;
        requests++;
      end
      if (vec_in_valid && vec_in_ready === 1'b1) begin
        transfers_in++;
      end
      if (vec_out_valid === 1'b1) begin
        outputs++;
      end
    end
  end

  // Check the outputs of each domain in mid-cycle
  int unknowns = 0;
  int core_checked = 0;
  int ring_checked = 0;

  task automatic report_unknown(string domain, int at, string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("unknown: %s cycle %0d %s = %s", domain, at, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (resets_acted && !finished) begin
      core_checked++;
      if ($isunknown(vec_in_ready)) report_unknown("core", cycle, "vec_in_ready", $sformatf("%b", vec_in_ready));
      if ($isunknown(vec_out_valid)) report_unknown("core", cycle, "vec_out_valid", $sformatf("%b", vec_out_valid));
      if ($isunknown(vec_out_data)) report_unknown("core", cycle, "vec_out_data", $sformatf("%b", vec_out_data));
      if ($isunknown(patch_req_valid)) report_unknown("core", cycle, "patch_req_valid", $sformatf("%b", patch_req_valid));
      if ($isunknown(patch_req_data)) report_unknown("core", cycle, "patch_req_data", $sformatf("%b", patch_req_data));
      if ($isunknown(patch_rsp_credit)) report_unknown("core", cycle, "patch_rsp_credit", $sformatf("%b", patch_rsp_credit));
      if ($isunknown(scan_out)) report_unknown("core", cycle, "scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (resets_acted && !finished) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) report_unknown("ring", ring_cycle, "ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data)) report_unknown("ring", ring_cycle, "ring_out_data", $sformatf("%b", ring_out_data));
      if (ring_out_valid === 1'b1) ring_bytes_out++;
    end
  end

  // Assert both resets, then release them apart
  initial begin
    #(2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    resets_acted = 1'b1;
    $display("cycle %0d: both resets asserted", cycle);
  end

  initial begin
    core_wait(16);
    core_rst_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
    offer_stray_entries(4);
  end

  // Run the ring, with a ring reset alone in mid-traffic
  initial begin
    ring_wait(5);
    ring_rst_n = 1'b1;
    $display("ring cycle %0d: ring reset released", ring_cycle);
    ring_program();
    wait (cycle >= 5600);
    ring_wait(1);
    ring_rst_n = 1'b0;
    $display("ring cycle %0d: ring reset alone", ring_cycle);
    ring_wait(3);
    ring_rst_n = 1'b1;
    ring_read(4'd1);
    ring_program();
    wait (cycle >= 9000);
    ring_wait(1);
    ring_read(4'd8);
    ring_read(4'd9);
    ring_read(4'd10);
  end

  // Run the rows, with a core reset alone in mid-traffic
  initial begin
    core_wait_until(600);
    $display("cycle %0d: row start before the first frame", cycle);
    send_row(0, 0, COLUMNS);
    send_frame(1, 10, FRAME_GAP + 100);
    core_wait(300);
    core_rst_n = 1'b0;
    $display("cycle %0d: core reset alone", cycle);
    core_wait(8);
    core_rst_n = 1'b1;
    offer_stray_entries(4);
    core_wait(300);
    send_row(1, 10, COLUMNS);
    send_frame(2, 8, FRAME_GAP + 100);
    core_wait(400);
    finished = 1'b1;

    $display("summary: %0d core cycles and %0d ring cycles checked, %0d vector transfers, %0d outputs, %0d requests, %0d response rows, %0d credits, %0d ring bytes out",
             core_checked, ring_checked, transfers_in, outputs, requests, response_rows, credits_returned, ring_bytes_out);
    if (transfers_in == 0 || outputs == 0 || requests == 0 || response_rows == 0 || credits_returned == 0 || ring_bytes_out == 0) begin
      $display("FOUR-STATE FAIL: a port saw no traffic");
    end else if (unknowns > 0) begin
      $display("FOUR-STATE FAIL: %0d unknown output samples", unknowns);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
