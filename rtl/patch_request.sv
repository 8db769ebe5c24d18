// Patch request port

module patch_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        row_start,
  input  logic [6:0]  proc_row,

  input  logic        request_available,
  input  logic [21:0] request_vector,
  input  logic [7:0]  request_column,
  input  logic        request_side,
  input  logic        request_first,
  input  logic        request_drop,
  output logic        request_take,

  output logic [47:0] patch_req_data,
  output logic        patch_req_valid,
  input  logic        patch_req_ready,

  output logic        issue_valid,
  output logic [7:0]  issue_frac,
  output logic        issue_first
);

  // One candidate at a time goes through three stages. It is raised on the port,
  // and taken from the queue, only when the port register is empty, so that the
  // ready input loads nothing but the valid register.
  logic [2:0] stage_valid;

  logic        side;
  logic        first;
  logic [11:0] pel_x;
  logic [9:0]  pel_y;
  logic [10:0] vector_x;
  logic [10:0] vector_y;

  logic [11:0] near_x;
  logic [11:0] near_y;
  logic [12:0] triple_x;
  logic [12:0] triple_y;

  logic [11:0] a_x;
  logic [10:0] a_y;
  logic [1:0]  a_fx;
  logic [1:0]  a_fy;
  logic [12:0] far_x;
  logic [12:0] far_y;

  logic [11:0] b_x;
  logic [11:0] b_y;
  logic        load;
  logic        raise;
  logic        stop;

  logic        entry_clk;
  logic        near_clk;
  logic        far_clk;
  logic        port_clk;

  // Offset floor((s*t + 1) / 2) in quarter pels, s = -1 for covering and +1 for uncovering
  // With h = t >>> 1 this is h + t[0] for uncovering and -h for covering.
  function automatic logic [11:0] half_offset(input logic [10:0] value, input logic uncover);
    logic [11:0] half;
    half = {{2{value[10]}}, value[10:1]};
    return (uncover ? half : ~half) + (uncover ? {11'd0, value[0]} : 12'd1);
  endfunction

  function automatic logic [12:0] half_offset_wide(input logic [12:0] value, input logic uncover);
    logic [12:0] half;
    half = {value[12], value[12:1]};
    return (uncover ? half : ~half) + (uncover ? {12'd0, value[0]} : 13'd1);
  endfunction

  // A row start, or the drop of the block whose entry is in the stages, stops the
  // candidate before it is raised.
  assign stop = row_start || request_drop;
  assign load = !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && request_available && !stop;
  assign raise = stage_valid[2] && !patch_req_valid && !stop;
  assign request_take = raise;

  // Step the candidate through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (stop) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= load;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1] || (stage_valid[2] && !raise);
    end
  end

  // Load the entry
  clock_gate u_entry_gate (
    .clk,
    .enable     (load),
    .test_enable,
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      side <= 1'b0;
      first <= 1'b0;
      pel_x <= '0;
      pel_y <= '0;
      vector_x <= '0;
      vector_y <= '0;
    end else begin
      side <= request_side;
      first <= request_first;
      pel_x <= {1'b0, request_column, 3'd0};
      pel_y <= {proc_row, 3'd0};
      vector_x <= request_vector[21:11];
      vector_y <= request_vector[10:0];
    end
  end

  // Compute the patch a offsets and three times the vector
  clock_gate u_near_gate (
    .clk,
    .enable     (stage_valid[0]),
    .test_enable,
    .gated_clk  (near_clk)
  );

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_x <= '0;
      near_y <= '0;
      triple_x <= '0;
      triple_y <= '0;
    end else begin
      near_x <= half_offset(vector_x, side);
      near_y <= half_offset(vector_y, side);
      triple_x <= {{2{vector_x[10]}}, vector_x} + {vector_x[10], vector_x, 1'b0};
      triple_y <= {{2{vector_y[10]}}, vector_y} + {vector_y[10], vector_y, 1'b0};
    end
  end

  // Place patch a and compute the patch b offsets
  clock_gate u_far_gate (
    .clk,
    .enable     (stage_valid[1]),
    .test_enable,
    .gated_clk  (far_clk)
  );

  always_ff @(posedge far_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_x <= '0;
      a_y <= '0;
      a_fx <= '0;
      a_fy <= '0;
      far_x <= '0;
      far_y <= '0;
    end else begin
      a_x <= pel_x + {{2{near_x[11]}}, near_x[11:2]};
      a_y <= {1'b0, pel_y} + {{1{near_y[11]}}, near_y[11:2]};
      a_fx <= near_x[1:0];
      a_fy <= near_y[1:0];
      far_x <= half_offset_wide(triple_x, side);
      far_y <= half_offset_wide(triple_y, side);
    end
  end

  assign b_x = pel_x + {far_x[12], far_x[12:2]};
  assign b_y = {2'b00, pel_y} + {far_y[12], far_y[12:2]};

  // Hold the request on the port until the fetch unit takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_req_valid <= 1'b0;
    end else if (raise) begin
      patch_req_valid <= 1'b1;
    end else if (patch_req_ready) begin
      patch_req_valid <= 1'b0;
    end
  end

  // Register the request fields
  clock_gate u_port_gate (
    .clk,
    .enable     (raise),
    .test_enable,
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_req_data <= '0;
      issue_frac <= '0;
      issue_first <= 1'b0;
    end else begin
      patch_req_data <= {side, b_y, b_x, a_y, a_x};
      issue_frac <= {far_y[1:0], far_x[1:0], a_fy, a_fx};
      issue_first <= first;
    end
  end

  assign issue_valid = patch_req_valid && patch_req_ready;

endmodule
