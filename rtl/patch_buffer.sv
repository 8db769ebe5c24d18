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

  logic                       fill_slot;
  logic [1:0]                 slot_write;
  logic [1:0]                 slot_complete;
  logic [1:0]                 slot_reading;
  logic [1:0][3:0]            slot_row;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_write <= '0;
    end else if (request_valid) begin
      queue[queue_write] <= request_entry;
      queue_write <= queue_write + 4'd1;
    end
  end

  assign queue_head = queue[queue_read];

  // Steer response rows to alternate slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_write[s] = response_valid && (fill_slot == 1'(s));
      slot_complete[s] = slot_write[s] && (slot_row[s] == 4'd8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      queue_read <= '0;
    end else if (|slot_complete) begin
      fill_slot <= !fill_slot;
      queue_read <= queue_read + 4'd1;
    end
  end

  // Sequence each slot through nine writes and nine reads
  // A slot is read in the nine cycles after its ninth row is written. The
  // next row for that slot belongs to the candidate after next and follows
  // the nine rows of the other slot, so it arrives ten or more cycles after
  // the ninth row and no write ever meets a read on one macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_reading <= '0;
      slot_row <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_write[s] || slot_reading[s]) begin
          if (slot_row[s] == 4'd8) begin
            slot_row[s] <= 4'd0;
            slot_reading[s] <= slot_write[s];
          end else begin
            slot_row[s] <= slot_row[s] + 4'd1;
          end
        end
      end
    end
  end

  // Load the slot's candidate with its ninth row
  // The slot registers hold until the slot's next ninth row, at least 18
  // cycles later, which covers the read and the verify pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_frac <= '0;
      slot_first <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_complete[s]) begin
          {slot_first[s], slot_frac[s]} <= queue_head;
        end
      end
    end
  end

  // Hold the ninth pel of each row
  for (genvar s = 0; s < 2; s++) begin : ninth
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ninth_a[s] <= '0;
        ninth_b[s] <= '0;
      end else if (slot_write[s]) begin
        ninth_a[s][slot_row[s]] <= response_data[71:64];
        ninth_b[s][slot_row[s]] <= response_data[143:136];
      end
    end
  end

  // Patch memories, frame a and frame b of each slot
  for (genvar s = 0; s < 2; s++) begin : slot
    buffer_ram buffer_a (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (slot_write[s] || slot_reading[s]),
      .write      (slot_write[s]),
      .read       (slot_reading[s]),
      .address    ({5'd0, slot_row[s]}),
      .write_data (response_data[63:0]),
      .read_data  (word_a[s])
    );

    buffer_ram buffer_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (slot_write[s] || slot_reading[s]),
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
      read_index <= '0;
    end else begin
      read_pending <= slot_reading;
      for (int s = 0; s < 2; s++) begin
        if (slot_reading[s]) begin
          read_index[s] <= slot_row[s];
        end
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
