// Patch response buffers

module patch_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [143:0]      patch_rsp_data,
  input  logic              patch_rsp_valid,
  output logic              patch_rsp_credit,

  input  logic              issue_valid,
  input  logic [7:0]        issue_frac,
  input  logic              issue_first,

  output logic [1:0]        row_valid,
  output logic [1:0]        row_first,
  output logic [1:0]        row_last,
  output logic [1:0][71:0]  row_pels_a,
  output logic [1:0][71:0]  row_pels_b,
  output logic [1:0][7:0]   slot_frac,
  output logic [1:0]        slot_first
);

  localparam int ENTRY_BITS = 9;

  logic                       response_valid;
  logic [143:0]               response_data;

  logic                       request_valid;
  logic [ENTRY_BITS-1:0]      request_entry;
  logic [15:0][ENTRY_BITS-1:0] queue;
  logic [3:0]                 queue_write;
  logic [3:0]                 queue_read;
  logic [ENTRY_BITS-1:0]      queue_head;
  logic                       queue_clk;
  logic                       advance;
  logic                       advance_clk;

  logic                       fill_slot;
  logic [1:0]                 slot_write;
  logic [1:0]                 slot_complete;
  logic [1:0]                 slot_reading;
  logic [1:0]                 slot_access;
  logic [1:0][3:0]            slot_row;
  logic [1:0][8:0]            row_load;
  logic [1:0][8:0]            row_clk;

  logic [1:0][8:0][7:0]       ninth_a;
  logic [1:0][8:0][7:0]       ninth_b;

  logic [1:0]                 read_pending;
  logic [1:0][3:0]            read_index;
  logic [1:0]                 rd_valid;
  logic [1:0]                 rd_first;
  logic [1:0]                 rd_last;
  logic [1:0][7:0]            rd_ninth_a;
  logic [1:0][7:0]            rd_ninth_b;
  logic [1:0][63:0]           word_a;
  logic [1:0][63:0]           word_b;
  logic                       credit;

  // Register the response port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= patch_rsp_valid;
      response_data <= patch_rsp_data;
    end
  end

  // Register the issued candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_entry <= '0;
    end else begin
      request_valid <= issue_valid;
      request_entry <= {issue_first, issue_frac};
    end
  end

  // Keep candidates in issue order
  // At most 16 candidates are outstanding and an entry leaves before its
  // verdict, so the queue never overflows and needs no count.
  clock_gate u_queue_gate (
    .clk,
    .enable     (request_valid),
    .test_enable,
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else begin
      queue_write <= queue_write + 4'd1;
    end
  end

  // Clock each queue entry on its own write
  for (genvar index = 0; index < 16; index++) begin : queue_entries
    logic                  load;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign load = request_valid && queue_write == 4'(index);

    clock_gate u_entry_gate (
      .clk,
      .enable     (load),
      .test_enable,
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= request_entry;
      end
    end

    assign queue[index] = entry;
  end

  assign queue_head = queue[queue_read];

  // Steer response rows to alternate slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_write[s] = response_valid && (fill_slot == 1'(s));
      slot_complete[s] = slot_write[s] && (slot_row[s] == 4'd8);
      slot_access[s] = slot_write[s] || slot_reading[s];
    end
  end

  // Advance to the next slot and candidate
  assign advance = |slot_complete;

  clock_gate u_advance_gate (
    .clk,
    .enable     (advance),
    .test_enable,
    .gated_clk  (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      queue_read <= '0;
    end else begin
      fill_slot <= !fill_slot;
      queue_read <= queue_read + 4'd1;
    end
  end

  // Sequence each slot through nine writes and nine reads
  // A slot is read in the nine cycles after its ninth row is written. The
  // next row for that slot belongs to the candidate after next and follows
  // the nine rows of the other slot, so it arrives ten or more cycles after
  // the ninth row and no write ever meets a read on one macro.
  for (genvar s = 0; s < 2; s++) begin : sequencer
    logic       access_clk;
    logic       reading;
    logic [3:0] row_count;

    clock_gate u_access_gate (
      .clk,
      .enable     (slot_access[s]),
      .test_enable,
      .gated_clk  (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
      if (!rst_n) begin
        reading <= 1'b0;
        row_count <= '0;
      end else if (row_count == 4'd8) begin
        row_count <= 4'd0;
        reading <= slot_write[s];
      end else begin
        row_count <= row_count + 4'd1;
      end
    end

    assign slot_reading[s] = reading;
    assign slot_row[s] = row_count;
  end

  // Hold the ninth pel of each row
  for (genvar s = 0; s < 2; s++) begin : ninth
    logic [ENTRY_BITS-1:0] candidate;

    for (genvar row = 0; row < 9; row++) begin : rows
      logic [7:0] pel_a;
      logic [7:0] pel_b;

      assign row_load[s][row] = slot_write[s] && slot_row[s] == 4'(row);

      clock_gate u_row_gate (
        .clk,
        .enable     (row_load[s][row]),
        .test_enable,
        .gated_clk  (row_clk[s][row])
      );

      always_ff @(posedge row_clk[s][row] or negedge rst_n) begin
        if (!rst_n) begin
          pel_a <= '0;
          pel_b <= '0;
        end else begin
          pel_a <= response_data[71:64];
          pel_b <= response_data[143:136];
        end
      end

      assign ninth_a[s][row] = pel_a;
      assign ninth_b[s][row] = pel_b;
    end

    // Load the slot's candidate with its ninth row
    // The slot registers hold until the slot's next ninth row, at least 18
    // cycles later, which covers the read and the verify pipeline.
    always_ff @(posedge row_clk[s][8] or negedge rst_n) begin
      if (!rst_n) begin
        candidate <= '0;
      end else begin
        candidate <= queue_head;
      end
    end

    assign {slot_first[s], slot_frac[s]} = candidate;
  end

  // Patch memories, frame a and frame b of each slot
  for (genvar s = 0; s < 2; s++) begin : slot
    buffer_ram buffer_a (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (slot_access[s]),
      .write      (slot_write[s]),
      .read       (slot_reading[s]),
      .address    ({5'd0, slot_row[s]}),
      .write_data (response_data[63:0]),
      .read_data  (word_a[s])
    );

    buffer_ram buffer_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (slot_access[s]),
      .write      (slot_write[s]),
      .read       (slot_reading[s]),
      .address    ({5'd0, slot_row[s]}),
      .write_data (response_data[135:72]),
      .read_data  (word_b[s])
    );
  end

  // Track reads through the macro cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= slot_reading;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : read_rows
    logic read_clk;

    clock_gate u_read_gate (
      .clk,
      .enable     (slot_reading[s]),
      .test_enable,
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index[s] <= '0;
      end else begin
        read_index[s] <= slot_row[s];
      end
    end
  end

  // Register read row flags and ninth pels beside the macro data
  for (genvar s = 0; s < 2; s++) begin : read_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_valid[s] <= 1'b0;
        rd_first[s] <= 1'b0;
        rd_last[s] <= 1'b0;
        rd_ninth_a[s] <= '0;
        rd_ninth_b[s] <= '0;
      end else begin
        rd_valid[s] <= read_pending[s];
        rd_first[s] <= read_pending[s] && (read_index[s] == 4'd0);
        rd_last[s] <= read_pending[s] && (read_index[s] == 4'd8);
        rd_ninth_a[s] <= ninth_a[s][read_index[s]];
        rd_ninth_b[s] <= ninth_b[s][read_index[s]];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      row_pels_a[s] = {rd_ninth_a[s], word_a[s]};
      row_pels_b[s] = {rd_ninth_b[s], word_b[s]};
    end
  end

  assign row_valid = rd_valid;
  assign row_first = rd_first;
  assign row_last = rd_last;

  // Return one credit for each row read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= |slot_reading;
    end
  end

  assign patch_rsp_credit = credit;

endmodule
