// BATCHES counter, bound into qe_sequencer
module intent_batches (
  input logic clk,
  input logic reset,
  input logic packet_done,
  input logic [31:0] batches
);

  import intent_pkg::*;

  logic armed = 1'b0;
  logic was_reset = 1'b0;
  logic counted = 1'b0;
  logic [31:0] previous = 32'h0;
  logic [31:0] deposit_before = 32'h0;
  logic [31:0] expected;

  // Each completed packet adds exactly one, modulo 2^32, and nothing else moves the count.
  always @(posedge clk) begin
    if (armed) begin
      expected = (was_reset ? 32'h0 : previous + 32'(counted)) + (batches_deposit - deposit_before);
      evaluate(BATCHES_STEP_NOT_ONE, counted && !was_reset);
      evaluate(BATCHES_CARRY_INTO_BIT_23, counted && !was_reset && previous[22:0] == 23'h7F_FFFF);
      assert (batches == expected)
      else fail(BATCHES_STEP_NOT_ONE, $sformatf("%m: BATCHES went from 0x%08h to 0x%08h, expected 0x%08h",
                                                previous, batches, expected));
    end
    was_reset = reset;
    counted = packet_done;
    previous = batches;
    deposit_before = batches_deposit;
    if (reset) begin
      armed = 1'b1;
    end
  end

endmodule
