// Configuration ring node
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Ring bytes
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Configuration registers
  output logic        ring_cfg_enable,
  output logic [15:0] ring_cfg_threshold,
  output logic [11:0] ring_cfg_distance,
  output logic [3:0]  ring_cfg_steps,
  output logic [19:0] ring_cfg_frame_gap,
  output logic [10:0] ring_cfg_budget,

  // Status from the core
  input  logic [10:0] ring_st_row_candidates,
  input  logic [7:0]  ring_st_row_fallbacks,
  input  logic [7:0]  ring_st_row_overruns,
  input  logic [15:0] ring_st_short_rows,
  input  logic [15:0] ring_st_long_rows,
  input  logic [15:0] ring_st_row_time
);

  localparam logic [7:0]  NODE_ADDRESS = 8'h21;
  localparam logic [10:0] BUDGET_MAX = 11'd1100;

  logic [7:0]  in_data;
  logic        in_valid;
  logic [2:0]  position;
  logic        armed;
  logic        address_hit;
  logic        reading;
  logic        writing;
  logic [3:0]  index;
  logic [31:0] payload;
  logic [31:0] read_value;
  logic [19:0] write_value;
  logic        write_strobe;
  logic        replace;
  logic        command_byte;
  logic        index_clk;
  logic        load_payload;
  logic        payload_clk;

  // Register the incoming byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 8'h00;
      in_valid <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
    end
  end

  // Track the byte position within the frame, saturating at 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (!in_valid) begin
      position <= 3'd0;
    end else if (position != 3'd6) begin
      position <= position + 3'd1;
    end
  end

  // Arm on the first idle cycle after reset, because a reset released in mid-frame
  // would otherwise take a payload byte as a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  // Match the address byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_hit <= 1'b0;
    end else if (in_valid && position == 3'd0) begin
      address_hit <= armed && in_data == NODE_ADDRESS;
    end
  end

  // Select the register value for a read
  always_comb begin
    read_value = 32'h0000_0000;
    case (in_data[3:0])
      4'd0:    read_value[0] = ring_cfg_enable;
      4'd1:    read_value[15:0] = ring_cfg_threshold;
      4'd2:    read_value[11:0] = ring_cfg_distance;
      4'd3:    read_value[3:0] = ring_cfg_steps;
      4'd4:    read_value[19:0] = ring_cfg_frame_gap;
      4'd5:    read_value[10:0] = ring_cfg_budget;
      4'd8:    read_value = {ring_st_row_overruns, ring_st_row_fallbacks, 5'd0, ring_st_row_candidates};
      4'd9:    read_value = {ring_st_long_rows, ring_st_short_rows};
      4'd10:   read_value[15:0] = ring_st_row_time;
      default: read_value = 32'h0000_0000;
    endcase
  end

  // Decode the command byte
  assign command_byte = in_valid && position == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
    end else if (!in_valid) begin
      reading <= 1'b0;
      writing <= 1'b0;
    end else if (position == 3'd1) begin
      reading <= address_hit && !in_data[7];
      writing <= address_hit && in_data[7];
    end
  end

  clock_gate u_index_gate (
    .clk,
    .enable     (command_byte),
    .test_enable,
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 4'd0;
    end else begin
      index <= in_data[3:0];
    end
  end

  // Snapshot the read value, then shift bytes through, least significant first
  // The snapshot keeps a status update from mixing two sets into one read.
  assign load_payload = in_valid && ((position == 3'd1 && address_hit) || reading || writing);

  clock_gate u_payload_gate (
    .clk,
    .enable     (load_payload),
    .test_enable,
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 32'h0000_0000;
    end else if (position == 3'd1 && address_hit) begin
      payload <= read_value;
    end else begin
      payload <= {in_data, payload[31:8]};
    end
  end

  // Replace bytes 2 to 5 of a read frame
  assign replace = reading && in_valid && position >= 3'd2 && position <= 3'd5;

  // Forward the byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= replace ? payload[7:0] : in_data;
      ring_out_valid <= in_valid;
    end
  end

  // Write at the sixth byte
  // The sixth byte itself holds only bits 31:24, which no register implements.
  assign write_value = payload[27:8];
  assign write_strobe = writing && in_valid && position == 3'd5;

  // Keep the configuration registers on clk, since their reset values are
  // nonzero. Two-state simulation starts the synchronized reset low without an
  // edge, so a gated register would not take its reset value until its gate opened.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_cfg_enable <= 1'b1;
      ring_cfg_threshold <= 16'd1024;
      ring_cfg_distance <= 12'd8;
      ring_cfg_steps <= 4'd8;
      ring_cfg_frame_gap <= 20'd20000;
      ring_cfg_budget <= BUDGET_MAX;
    end else if (write_strobe) begin
      case (index)
        4'd0: ring_cfg_enable <= write_value[0];
        4'd1: ring_cfg_threshold <= write_value[15:0];
        4'd2: ring_cfg_distance <= write_value[11:0];
        4'd3: ring_cfg_steps <= steps_clamped(write_value[3:0]);
        4'd4: ring_cfg_frame_gap <= write_value[19:0];
        4'd5: ring_cfg_budget <= write_value[10:0] > BUDGET_MAX ? BUDGET_MAX : write_value[10:0];
        default: ;
      endcase
    end
  end

  // Clamp the step count to 1..8
  function automatic logic [3:0] steps_clamped(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

endmodule
