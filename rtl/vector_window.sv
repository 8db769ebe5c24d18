// Vector window, input buffer and bank arbitration

module vector_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [31:0]  vec_in_data,
  input  logic         vec_in_valid,
  output logic         vec_in_ready,

  input  logic         vec_in_row_start,
  input  logic [8:0]   input_base_next,
  output logic [7:0]   input_columns,
  output logic [7:0]   input_labelled,
  output logic         input_long,
  output logic         input_settled,

  input  logic         out_read,
  input  logic [8:0]   out_read_address,

  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [8:0]   write_address,
  input  logic [31:0]  write_data,
  output logic         write_grant,

  input  logic         step_read,
  input  logic [1:0]   step_bank,
  input  logic [8:0]   step_address,
  output logic         step_grant,

  input  logic         wide_read,
  input  logic [8:0]   wide_address,
  output logic         wide_grant,

  output logic [127:0] bank_data
);

  localparam logic [7:0] ROW_COLUMNS = 8'd171;

  logic        port_valid;
  logic [31:0] port_data;
  logic        row_start;

  logic        row_open;
  logic        row_room;
  logic [7:0]  column_count;
  logic [8:0]  row_address;
  logic        row_load;
  logic        row_clk;

  logic [1:0]  entry_bank;
  logic [8:0]  entry_address;
  logic        entry_keep;
  logic        entry_long;
  logic        entry_labelled;

  // Input buffer, three entries in a ring
  localparam int DEPTH = 3;
  logic [DEPTH-1:0] buffer_valid;
  logic [DEPTH-1:0] buffer_earlier;
  logic [1:0]       buffer_bank [DEPTH];
  logic [8:0]       buffer_address [DEPTH];
  logic [31:0]      buffer_data [DEPTH];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [1:0]       buffer_count;
  logic [1:0]       count_next;

  logic        input_request;
  logic [1:0]  input_bank;
  logic [8:0]  input_address;
  logic [31:0] input_data;
  logic        input_grant;
  logic        input_full;

  // Capture the port
  // The row start pin gets its own register here, a twin of the one in row_control,
  // so that the entry placement does not wait for that widely loaded net.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      row_start <= 1'b0;
    end else begin
      port_valid <= vec_in_valid && vec_in_ready;
      port_data <= vec_in_data;
      row_start <= vec_in_row_start;
    end
  end

  // Place the entry in its row
  assign entry_bank = row_start ? 2'd0 : column_count[1:0];
  assign entry_address = row_start ? input_base_next : row_address;
  assign entry_keep = port_valid && (row_start || row_room);
  assign entry_long = port_valid && row_open && !row_start && !row_room;
  assign entry_labelled = port_data[9:6] == 4'd1 || port_data[9:6] == 4'd2;

  // Count the entries of the current row
  // row_room says that the open row can still take an entry, column 170 at most.
  assign row_load = row_start || entry_keep;

  clock_gate u_row_gate (
    .clk,
    .enable     (row_load),
    .test_enable,
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      row_room <= 1'b0;
      column_count <= '0;
      row_address <= '0;
      input_labelled <= '0;
    end else if (row_start) begin
      row_open <= 1'b1;
      row_room <= 1'b1;
      column_count <= {7'd0, port_valid};
      row_address <= input_base_next;
      input_labelled <= {7'd0, port_valid && entry_labelled};
    end else begin
      column_count <= column_count + 8'd1;
      row_room <= column_count != ROW_COLUMNS - 8'd1;
      if (column_count[1:0] == 2'd3) begin
        row_address <= row_address + 9'd1;
      end
      if (entry_labelled) begin
        input_labelled <= input_labelled + 8'd1;
      end
    end
  end

  // Flag a row with more entries than columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_long <= 1'b0;
    end else if (row_start) begin
      input_long <= 1'b0;
    end else if (entry_long) begin
      input_long <= 1'b1;
    end
  end

  assign input_columns = column_count;

  // Queue kept entries
  // The free slot at write_index takes every port entry, and only a kept entry makes
  // it valid. This keeps the row start off the wide load enables.
  // Entries still waiting at a row start are marked, so processing waits until they are written.
  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return index == 2'(DEPTH - 1) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_earlier <= '0;
      write_index <= '0;
      read_index <= '0;
      buffer_count <= '0;
    end else begin
      buffer_count <= count_next;
      if (row_start) begin
        buffer_earlier <= buffer_valid;
      end
      if (input_grant) begin
        buffer_valid[read_index] <= 1'b0;
        read_index <= ring_next(read_index);
      end
      if (entry_keep) begin
        buffer_valid[write_index] <= 1'b1;
        buffer_earlier[write_index] <= 1'b0;
        write_index <= ring_next(write_index);
      end
    end
  end

  // Clock each free entry on the port
  for (genvar index = 0; index < DEPTH; index++) begin : entries
    logic        load;
    logic        entry_clk;
    logic [1:0]  bank;
    logic [8:0]  address;
    logic [31:0] data;

    assign load = !buffer_valid[index] && write_index == 2'(index);

    clock_gate u_entry_gate (
      .clk,
      .enable     (load),
      .test_enable,
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
        address <= '0;
        data <= '0;
      end else begin
        bank <= entry_bank;
        address <= entry_address;
        data <= port_data;
      end
    end

    assign buffer_bank[index] = bank;
    assign buffer_address[index] = address;
    assign buffer_data[index] = data;
  end

  assign count_next = buffer_count + {1'b0, entry_keep} - {1'b0, input_grant};
  assign input_settled = (buffer_valid & buffer_earlier) == '0;

  // Write the oldest entry
  assign input_request = buffer_count != 2'd0;
  assign input_bank = buffer_bank[read_index];
  assign input_address = buffer_address[read_index];
  assign input_data = buffer_data[read_index];

  // Drive ready from the room left after this cycle
  // Ready promises room for one more entry, counting the one that may be in the port register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_in_ready <= 1'b0;
    end else begin
      vec_in_ready <= ({1'b0, count_next} + {2'd0, vec_in_valid && vec_in_ready} <= 3'd2);
    end
  end

  assign input_full = !vec_in_ready && input_request;

  // Arbitrate the banks
  // Order: output read, write-back, search step, wide search read, input write.
  // A wide read also waits while the input buffer holds the port off, so the input keeps moving.
  assign write_grant = write_valid && !out_read;
  assign step_grant = step_read && !out_read && !(write_valid && write_bank == step_bank);
  assign wide_grant = wide_read && !out_read && !write_valid && !input_full;
  assign input_grant = input_request && !out_read && !wide_grant
                       && !(write_valid && write_bank == input_bank)
                       && !(step_grant && step_bank == input_bank);

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic        write_here;
    logic        step_here;
    logic        input_here;
    logic        select;
    logic        write;
    logic        read;
    logic [8:0]  address;
    logic [31:0] data;

    assign write_here = write_grant && write_bank == 2'(bank);
    assign step_here = step_grant && step_bank == 2'(bank);
    assign input_here = input_grant && input_bank == 2'(bank);
    assign select = out_read || wide_grant || write_here || step_here || input_here;
    assign write = write_here || input_here;
    assign read = out_read || wide_grant || step_here;

    always_comb begin
      if (out_read) begin
        address = out_read_address;
      end else if (wide_grant) begin
        address = wide_address;
      end else if (write_here) begin
        address = write_address;
      end else if (step_here) begin
        address = step_address;
      end else begin
        address = input_address;
      end
    end

    assign data = write_here ? write_data : input_data;

    window_bank bank_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .select     (select),
      .write      (write),
      .read       (read),
      .address    (address),
      .write_data (data),
      .read_data  (bank_data[32*bank +: 32])
    );
  end

endmodule
