// White-box test of BATCHES, bound into qe_engine. With
// +intent_batches_from=N the count is set to N after the core reset and put
// back once bit 23 has been set, so packets carry into bit 23 within a short
// run and the testbench still reads the count it expects.
module intent_batches_test (
  input logic clk_core,
  input logic core_reset
);

  import intent_pkg::*;

  logic [31:0] start;
  logic [31:0] offset;

  initial begin
    if ($value$plusargs("intent_batches_from=%d", start)) begin
      wait (core_reset === 1'b1);
      wait (core_reset === 1'b0);
      @(negedge clk_core);
      offset = start - u_sequencer.batches;
      u_sequencer.batches = start;
      batches_deposit = batches_deposit + offset;
      $display("[%0.3f ns] intent: BATCHES set to 0x%08h", $realtime, start);

      @(negedge clk_core iff (u_sequencer.batches[23] === 1'b1 || core_reset === 1'b1));
      if (core_reset === 1'b0) begin
        u_sequencer.batches = u_sequencer.batches - offset;
        batches_deposit = batches_deposit - offset;
        $display("[%0.3f ns] intent: BATCHES put back to 0x%08h", $realtime, u_sequencer.batches);
      end
    end
  end

endmodule
