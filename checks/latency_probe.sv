// Verify latency probe

module latency_probe;
  timeunit 1ns;
  timeprecision 1ps;

  int edges = 0;
  int reads [$];
  localparam int LONGEST = 64;

  int counts [LONGEST];
  int beyond = 0;
  int verdicts = 0;
  int unmatched = 0;

  always @(posedge four_state_tb.core_clk) edges <= edges + 1;

  // Note the edge that reads row 8 of a patch, and the edge that registers a verdict
  // Both are sampled in mid-cycle: a read seen here happens at the next edge, and
  // a verdict seen here was registered at the last one.
  always @(negedge four_state_tb.core_clk) begin
    int latency;
    if (four_state_tb.dut.core_reset_n !== 1'b1) begin
      reads.delete();
    end else begin
      if (four_state_tb.dut.u_verdict_stage.v5_valid === 1'b1) begin
        verdicts++;
        if (reads.size() > 0) begin
          latency = edges - reads.pop_front();
          if (latency < LONGEST) begin
            counts[latency]++;
          end else begin
            beyond++;
          end
        end else begin
          unmatched++;
        end
      end
      if (last_read(four_state_tb.dut.u_patch_buffer.slot[0].buffer_a.macro.A_MEN,
                    four_state_tb.dut.u_patch_buffer.slot[0].buffer_a.macro.A_REN,
                    four_state_tb.dut.u_patch_buffer.slot[0].buffer_a.macro.A_WEN,
                    four_state_tb.dut.u_patch_buffer.slot[0].buffer_a.macro.A_ADDR)) begin
        reads.push_back(edges + 1);
      end
      if (last_read(four_state_tb.dut.u_patch_buffer.slot[1].buffer_a.macro.A_MEN,
                    four_state_tb.dut.u_patch_buffer.slot[1].buffer_a.macro.A_REN,
                    four_state_tb.dut.u_patch_buffer.slot[1].buffer_a.macro.A_WEN,
                    four_state_tb.dut.u_patch_buffer.slot[1].buffer_a.macro.A_ADDR)) begin
        reads.push_back(edges + 1);
      end
    end
  end

  function automatic bit last_read(logic enable, logic read, logic write, logic [8:0] address);
    return enable === 1'b1 && read === 1'b1 && write === 1'b0 && address === 9'd8;
  endfunction

  // Report each latency seen
  final begin
    for (int latency = 0; latency < LONGEST; latency++) begin
      if (counts[latency] > 0) begin
        $display("LATENCY %0d cycles for %0d candidates", latency, counts[latency]);
      end
    end
    $display("latency probe: %0d verdicts, %0d without a read, %0d after %0d cycles or more, %0d reads still open",
             verdicts, unmatched, beyond, LONGEST, reads.size());
  end

endmodule
