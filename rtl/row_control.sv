// Row schedule and frame tracking

module row_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        vec_in_row_start,

  input  logic        cfg_enable,
  input  logic [15:0] cfg_threshold,
  input  logic [11:0] cfg_distance,
  input  logic [3:0]  cfg_steps,
  input  logic [19:0] cfg_frame_gap,
  input  logic [10:0] cfg_budget,

  input  logic [7:0]  input_columns,
  input  logic [7:0]  input_labelled,
  input  logic        input_long,
  input  logic        input_settled,

  output logic        row_start,
  output logic [8:0]  input_base_next,

  output logic        proc_start,
  output logic        proc_active,
  output logic [3:0]  proc_slot,
  output logic [8:0]  proc_base,
  output logic [6:0]  proc_row,
  output logic [2:0]  proc_up,
  output logic [1:0]  proc_down,
  output logic [7:0]  proc_labelled,
  output logic [79:0] slot_columns,

  output logic [15:0] row_threshold,
  output logic [11:0] row_distance,
  output logic [3:0]  row_steps,
  output logic [10:0] row_budget,

  output logic        out_start,
  output logic [8:0]  out_base,
  output logic [7:0]  out_columns,

  output logic [15:0] st_short_rows,
  output logic [15:0] st_long_rows
);

  localparam int SLOTS = 10;
  localparam logic [7:0] ROW_COLUMNS = 8'd171;
  localparam logic [6:0] LAST_ROW = 7'd95;

  function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic [3:0] offset);
    logic [4:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    if (sum >= 5'd10) begin
      sum = sum - 5'd10;
    end
    return sum[3:0];
  endfunction

  function automatic logic [8:0] slot_base(input logic [3:0] slot);
    return 9'(slot) * 9'd43;
  endfunction

  logic [19:0] gap_count;
  logic        frame_start;
  logic        in_frame;
  logic [6:0]  row_number;
  logic        any_row;
  logic [3:0]  input_slot;
  logic [3:0]  next_slot;
  logic        new_framed;
  logic [6:0]  new_row;
  logic        row_enable;

  logic [SLOTS-1:0] tag_started;
  logic [SLOTS-1:0] tag_framed;
  logic [6:0]       tag_row [SLOTS];
  logic [7:0]       columns [SLOTS];
  logic [7:0]       labelled [SLOTS];

  logic             setup_pending;
  logic [3:0]       setup_slot;
  logic             start_waiting;

  logic             gap_advance;
  logic             gap_clk;
  logic             row_clk;
  logic             count_short;
  logic             count_long;
  logic             short_clk;
  logic             long_clk;
  logic             proc_clk;

  // Capture the row start pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b0;
    end else begin
      row_start <= vec_in_row_start;
    end
  end

  // Count cycles between row starts
  // In the row_start cycle the count equals the pin-to-pin spacing of the two row starts.
  assign gap_advance = row_start || gap_count != '1;

  clock_gate u_gap_gate (
    .clk,
    .enable     (gap_advance),
    .test_enable,
    .gated_clk  (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (row_start) begin
      gap_count <= 20'd1;
    end else begin
      gap_count <= gap_count + 20'd1;
    end
  end

  assign frame_start = row_start && gap_count >= cfg_frame_gap;
  assign next_slot = slot_add(input_slot, 4'd1);
  assign new_framed = in_frame || frame_start;
  assign new_row = frame_start ? 7'd0 : (row_number == '1 ? row_number : row_number + 7'd1);
  assign input_base_next = slot_base(next_slot);

  // Advance frame and row number
  clock_gate u_row_gate (
    .clk,
    .enable     (row_start),
    .test_enable,
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      row_number <= '0;
      any_row <= 1'b0;
    end else begin
      in_frame <= new_framed;
      row_number <= new_row;
      any_row <= 1'b1;
    end
  end

  // Advance the slot
  // Keep registers with a nonzero reset value on clk. Two-state simulation
  // starts the synchronized reset low without an edge, so a gated register
  // would not take its reset value until its gate opened.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_slot <= 4'd9;
    end else if (row_start) begin
      input_slot <= next_slot;
    end
  end

  // Tag the new slot and close the finished row
  for (genvar slot = 0; slot < SLOTS; slot++) begin : entry
    logic       load_tag;
    logic       load_columns;
    logic       tag_clk;
    logic       columns_clk;
    logic       entry_started;
    logic       entry_framed;
    logic [6:0] entry_row;
    logic [7:0] entry_columns;
    logic [7:0] entry_labelled;

    assign load_tag = row_start && next_slot == 4'(slot);
    assign load_columns = row_start && any_row && input_slot == 4'(slot);

    clock_gate u_tag_gate (
      .clk,
      .enable     (load_tag),
      .test_enable,
      .gated_clk  (tag_clk)
    );

    clock_gate u_columns_gate (
      .clk,
      .enable     (load_columns),
      .test_enable,
      .gated_clk  (columns_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_started <= 1'b0;
        entry_framed <= 1'b0;
        entry_row <= '0;
      end else begin
        entry_started <= 1'b1;
        entry_framed <= new_framed;
        entry_row <= new_row;
      end
    end

    always_ff @(posedge columns_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_columns <= '0;
        entry_labelled <= '0;
      end else begin
        entry_columns <= input_columns;
        entry_labelled <= input_labelled;
      end
    end

    assign tag_started[slot] = entry_started;
    assign tag_framed[slot] = entry_framed;
    assign tag_row[slot] = entry_row;
    assign columns[slot] = entry_columns;
    assign labelled[slot] = entry_labelled;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_column_bus
    assign slot_columns[8*slot +: 8] = columns[slot];
  end

  // Count short and long rows
  assign count_short = row_start && any_row && input_columns < ROW_COLUMNS && st_short_rows != '1;
  assign count_long = row_start && any_row && input_long && st_long_rows != '1;

  clock_gate u_short_gate (
    .clk,
    .enable     (count_short),
    .test_enable,
    .gated_clk  (short_clk)
  );

  clock_gate u_long_gate (
    .clk,
    .enable     (count_long),
    .test_enable,
    .gated_clk  (long_clk)
  );

  always_ff @(posedge short_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_short_rows <= '0;
    end else begin
      st_short_rows <= st_short_rows + 16'd1;
    end
  end

  always_ff @(posedge long_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_long_rows <= '0;
    end else begin
      st_long_rows <= st_long_rows + 16'd1;
    end
  end

  // Latch the active configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_enable <= 1'b1;
      row_threshold <= 16'd1024;
      row_distance <= 12'd8;
      row_steps <= 4'd8;
      row_budget <= 11'd1100;
    end else if (row_start) begin
      row_enable <= cfg_enable;
      row_threshold <= cfg_threshold;
      row_distance <= cfg_distance;
      row_steps <= cfg_steps;
      row_budget <= cfg_budget;
    end
  end

  // Start the output of the row five row starts back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_base <= '0;
      out_columns <= '0;
    end else begin
      out_start <= row_start && tag_started[slot_add(next_slot, 4'd5)];
      out_base <= slot_base(slot_add(next_slot, 4'd5));
      out_columns <= columns[slot_add(next_slot, 4'd5)];
    end
  end

  // Select the row to process, four row starts back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
    end else begin
      setup_pending <= row_start;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_slot <= '0;
    end else begin
      setup_slot <= slot_add(next_slot, 4'd6);
    end
  end

  // Find the rows above and below that belong to the same frame
  logic [6:0] setup_row;
  logic       setup_active;
  logic [4:0] above_match;
  logic [2:0] below_match;
  logic [2:0] setup_up;
  logic [1:0] setup_down;

  assign setup_row = tag_row[setup_slot];
  assign setup_active = tag_started[setup_slot] && tag_framed[setup_slot] && setup_row <= LAST_ROW && row_enable;

  for (genvar k = 1; k <= 5; k++) begin : above
    logic [3:0] slot;
    assign slot = slot_add(setup_slot, 4'(SLOTS - k));
    assign above_match[k-1] = tag_started[slot] && tag_framed[slot] && {1'b0, tag_row[slot]} == {1'b0, setup_row} - 8'(k);
  end

  for (genvar k = 1; k <= 3; k++) begin : below
    logic [3:0] slot;
    logic [7:0] row;
    assign slot = slot_add(setup_slot, 4'(k));
    assign row = {1'b0, setup_row} + 8'(k);
    assign below_match[k-1] = tag_started[slot] && tag_framed[slot] && {1'b0, tag_row[slot]} == row && row <= {1'b0, LAST_ROW};
  end

  // Count the unbroken run of matching rows next to the processing row
  always_comb begin
    setup_up = 3'd0;
    for (int k = 1; k <= 5; k++) begin
      if (above_match[k-1] && setup_up == 3'(k - 1)) begin
        setup_up = 3'(k);
      end
    end
    setup_down = 2'd0;
    for (int k = 1; k <= 3; k++) begin
      if (below_match[k-1] && setup_down == 2'(k - 1)) begin
        setup_down = 2'(k);
      end
    end
  end

  // Publish the processing row once the old row's input entries are written
  clock_gate u_proc_gate (
    .clk,
    .enable     (setup_pending),
    .test_enable,
    .gated_clk  (proc_clk)
  );

  always_ff @(posedge proc_clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_active <= 1'b0;
      proc_slot <= '0;
      proc_base <= '0;
      proc_row <= '0;
      proc_up <= '0;
      proc_down <= '0;
      proc_labelled <= '0;
    end else begin
      proc_active <= setup_active;
      proc_slot <= setup_slot;
      proc_base <= slot_base(setup_slot);
      proc_row <= setup_row;
      proc_up <= setup_up;
      proc_down <= setup_down;
      proc_labelled <= labelled[setup_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
      proc_start <= 1'b0;
    end else begin
      proc_start <= start_waiting && input_settled;
      if (setup_pending) begin
        start_waiting <= 1'b1;
      end else if (input_settled) begin
        start_waiting <= 1'b0;
      end
    end
  end

endmodule
