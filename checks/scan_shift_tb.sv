// Scan shift through every chain

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS and chain_length() come from the chain list of the netlist under test
  `include "chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int PATTERN = 96;
  localparam int REPORT_LIMIT = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        vec_in_ready;
  wire [31:0] vec_out_data;
  wire        vec_out_valid;
  wire [47:0] patch_req_data;
  wire        patch_req_valid;
  wire        patch_rsp_credit;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;

  // Shift with the resets held off and every functional input low
  occlusion_filler dut (
    .core_clk,
    .core_rst_n       (1'b1),
    .ring_clk,
    .ring_rst_n       (1'b1),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in,
    .scan_out,
    .vec_in_data      (32'd0),
    .vec_in_valid     (1'b0),
    .vec_in_ready,
    .vec_in_row_start (1'b0),
    .vec_out_data,
    .vec_out_valid,
    .patch_req_data,
    .patch_req_valid,
    .patch_req_ready  (1'b0),
    .patch_rsp_data   (144'd0),
    .patch_rsp_valid  (1'b0),
    .patch_rsp_credit,
    .ring_in_data     (8'd0),
    .ring_in_valid    (1'b0),
    .ring_out_data,
    .ring_out_valid
  );

  // Pattern bits of each chain, from a hash so that no shift repeats them
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9E37_79B1 + 32'(chain) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[0];
  endfunction

  int errors [8];
  int inverted [8];
  int unknown_before [8];

  initial begin
    int longest;
    int cycles;
    int total;
    logic expected;
    logic observed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
      errors[chain] = 0;
      inverted[chain] = -1;
      unknown_before[chain] = 0;
    end
    cycles = longest + PATTERN;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns", CHAINS, longest, cycles, 2 * HALF_PERIOD);

    // Drive in mid-cycle, clock, and look at each output in the next mid-cycle
    // After edge n a chain of length L shows the bit driven before edge n - L + 1,
    // and before edge L it still shows its power-up unknown.
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (edge_index + 1 == chain_length(chain) - 1 && !$isunknown(observed)) begin
          unknown_before[chain]++;
        end
        if (edge_index + 1 >= chain_length(chain) && edge_index + 1 < chain_length(chain) + PATTERN) begin
          expected = pattern_bit(chain, edge_index + 1 - chain_length(chain));
          if (inverted[chain] < 0 && !$isunknown(observed)) begin
            inverted[chain] = observed != expected;
          end
          if ($isunknown(observed) || (observed ^ inverted[chain][0]) !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_index + 1, observed, expected);
            end
          end
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown_before[chain] > 0) begin
        errors[chain]++;
        $display("chain %0d: scan_out was already known one edge before the chain length, so the chain is shorter than %0d",
                 chain, chain_length(chain));
      end
      if (errors[chain] == 0 && inverted[chain] == 1) begin
        $display("chain %0d: %0d flops, %0d pattern bits arrived inverted after exactly %0d edges", chain,
                 chain_length(chain), PATTERN, chain_length(chain));
      end else if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d pattern bits arrived after exactly %0d edges", chain, chain_length(chain),
                 PATTERN, chain_length(chain));
      end else begin
        $display("chain %0d: %0d flops, %0d errors", chain, chain_length(chain), errors[chain]);
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += errors[chain];
    end
    if (total == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL: %0d errors", total);
    end
    $finish;
  end

endmodule
