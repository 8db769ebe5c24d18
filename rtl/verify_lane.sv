// Verify lane

module verify_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pels_a,
  input  logic [15:0] pels_b,
  input  logic [7:0]  frac,
  output logic [7:0]  difference
);

  logic [9:0] horizontal_a;
  logic [9:0] horizontal_b;
  logic [7:0] vertical_a;
  logic [7:0] vertical_b;
  logic [8:0] delta;

  logic [7:0] rd_frac;

  logic [9:0] v1_horizontal_a;
  logic [9:0] v1_horizontal_b;
  logic [9:0] v1_upper_a;
  logic [9:0] v1_upper_b;
  logic [7:0] v2_pel_a;
  logic [7:0] v2_pel_b;

  // Copy the fractions into the lane
  // The slot's fractions settle at least a cycle before its first row is read
  // and hold until its last row has left V2, so a copy one cycle late is exact
  // and keeps the slot-wide fan-out off the interpolation paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_frac <= '0;
    end else begin
      rd_frac <= frac;
    end
  end

  // Weigh each row horizontally
  // Each weighted row carries a bias of 2, which the four vertical weights
  // turn into the rounding constant of 8, so the column blend adds no constant.
  assign horizontal_a = blend_row(pels_a[7:0], pels_a[15:8], rd_frac[1:0]);
  assign horizontal_b = blend_row(pels_b[7:0], pels_b[15:8], rd_frac[5:4]);

  // Keep the current and the previous row
  // The rows of a slot are read in nine consecutive cycles, so the register
  // behind the current row always holds the row above it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_horizontal_a <= '0;
      v1_horizontal_b <= '0;
      v1_upper_a <= '0;
      v1_upper_b <= '0;
    end else begin
      v1_horizontal_a <= horizontal_a;
      v1_horizontal_b <= horizontal_b;
      v1_upper_a <= v1_horizontal_a;
      v1_upper_b <= v1_horizontal_b;
    end
  end

  // Weigh vertically and round
  assign vertical_a = blend_column(v1_upper_a, v1_horizontal_a, rd_frac[3:2]);
  assign vertical_b = blend_column(v1_upper_b, v1_horizontal_b, rd_frac[7:6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2_pel_a <= '0;
      v2_pel_b <= '0;
    end else begin
      v2_pel_a <= vertical_a;
      v2_pel_b <= vertical_b;
    end
  end

  // Take the absolute difference
  // The difference is left unregistered. The first adder level of the slot's
  // tree follows in the same cycle to even out the stage delays.
  assign delta = {1'b0, v2_pel_a} - {1'b0, v2_pel_b};
  assign difference = delta[8] ? v2_pel_b - v2_pel_a : delta[7:0];

  // (4 - f) * left + f * right + 2, as at most three shifted terms
  function automatic logic [9:0] blend_row(input logic [7:0] left, input logic [7:0] right, input logic [1:0] f);
    logic [9:0] term0;
    logic [9:0] term1;
    logic [9:0] term2;
    case (f)
      2'd0: begin
        term0 = {left, 2'b00};
        term1 = '0;
        term2 = '0;
      end
      2'd1: begin
        term0 = {1'b0, left, 1'b0};
        term1 = {2'b00, left};
        term2 = {2'b00, right};
      end
      2'd2: begin
        term0 = {1'b0, left, 1'b0};
        term1 = {1'b0, right, 1'b0};
        term2 = '0;
      end
      default: begin
        term0 = {2'b00, left};
        term1 = {1'b0, right, 1'b0};
        term2 = {2'b00, right};
      end
    endcase
    return term0 + term1 + term2 + 10'd2;
  endfunction

  // ((4 - f) * upper + f * lower) >> 4, both rows biased by 2
  function automatic logic [7:0] blend_column(input logic [9:0] upper, input logic [9:0] lower, input logic [1:0] f);
    logic [11:0] term0;
    logic [11:0] term1;
    logic [11:0] term2;
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    case (f)
      2'd0: begin
        term0 = {upper, 2'b00};
        term1 = '0;
        term2 = '0;
      end
      2'd1: begin
        term0 = {1'b0, upper, 1'b0};
        term1 = {2'b00, upper};
        term2 = {2'b00, lower};
      end
      2'd2: begin
        term0 = {1'b0, upper, 1'b0};
        term1 = {1'b0, lower, 1'b0};
        term2 = '0;
      end
      default: begin
        term0 = {2'b00, upper};
        term1 = {1'b0, lower, 1'b0};
        term2 = {2'b00, lower};
      end
    endcase
    sum = term0 + term1 + term2;
    return sum[11:4];
  endfunction

endmodule
