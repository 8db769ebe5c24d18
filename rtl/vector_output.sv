// Filled vector output

module vector_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         out_start,
  input  logic [8:0]   out_base,
  input  logic [7:0]   out_columns,

  output logic         out_read,
  output logic [8:0]   out_read_address,
  input  logic [127:0] bank_data,

  output logic [31:0]  vec_out_data,
  output logic         vec_out_valid
);

  // Position 0 is the cycle after out_start. Word w is read at position 4w+1,
  // lands in the word buffer at position 4w+4 and column k leaves at position k+5.
  localparam logic [7:0] LAST_READ = 8'd168;
  localparam logic [7:0] LAST_LOAD = 8'd171;
  localparam logic [7:0] FIRST_SEND = 8'd4;
  localparam logic [7:0] LAST_SEND = 8'd174;

  logic        active;
  logic [7:0]  position;
  logic [8:0]  base;
  logic [7:0]  send_limit;
  logic [31:0] word_buffer [4];
  logic        sending;
  logic        counting;
  logic        load_word;

  logic        row_clk;
  logic        position_clk;
  logic        word_clk;

  assign sending = active && position >= FIRST_SEND && position <= LAST_SEND;
  assign counting = out_start || active;
  assign load_word = active && position[1:0] == 2'd3 && position <= LAST_LOAD;

  // Count positions of the output row
  clock_gate u_position_gate (
    .clk,
    .enable     (counting),
    .test_enable,
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
    end else if (out_start) begin
      active <= 1'b1;
      position <= '0;
    end else begin
      position <= position + 8'd1;
      if (position == LAST_SEND) begin
        active <= 1'b0;
      end
    end
  end

  // Take the row base and length at the start
  clock_gate u_row_gate (
    .clk,
    .enable     (out_start),
    .test_enable,
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      send_limit <= '0;
    end else begin
      base <= out_base;
      send_limit <= out_columns + FIRST_SEND;
    end
  end

  // Read one word of all four banks every fourth cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_read <= 1'b0;
      out_read_address <= '0;
    end else begin
      out_read <= active && position[1:0] == 2'd0 && position <= LAST_READ;
      out_read_address <= base + {3'd0, position[7:2]};
    end
  end

  // Hold the word until its four columns have left
  clock_gate u_word_gate (
    .clk,
    .enable     (load_word),
    .test_enable,
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        word_buffer[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        word_buffer[bank] <= bank_data[32*bank +: 32];
      end
    end
  end

  // Send columns east, zero where the row was short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_out_valid <= 1'b0;
      vec_out_data <= '0;
    end else begin
      vec_out_valid <= sending;
      if (sending && position < send_limit) begin
        vec_out_data <= word_buffer[position[1:0]];
      end else begin
        vec_out_data <= '0;
      end
    end
  end

endmodule
