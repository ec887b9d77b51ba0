// core end of the register request, bound into qe_cfg_sync
module intent_link (
  input logic clk_core,
  input logic core_reset,
  input logic disarmed,
  input logic link_ack
);

  import intent_pkg::*;

  logic armed = 1'b0;
  logic was_disarmed = 1'b0;
  logic was_reset = 1'b0;
  logic had_link = 1'b0;
  logic leaves;

  // The core end may leave CORE_DISARMED only while the link is up at this end.
  always @(posedge clk_core) begin
    if (armed) begin
      leaves = was_disarmed && !was_reset && !disarmed;
      evaluate(CORE_READY_WITHOUT_LINK, leaves);
      assert (!leaves || had_link)
      else fail(CORE_READY_WITHOUT_LINK, $sformatf("%m: core end left CORE_DISARMED while link_ack was low"));
    end
    was_disarmed = disarmed;
    was_reset = core_reset;
    had_link = link_ack;
    if (core_reset) begin
      armed = 1'b1;
    end
  end

endmodule
