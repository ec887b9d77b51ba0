// one macro clock pin against the clock of its wrapper
module intent_macro_clock (
  input logic clock,
  input logic pin
);

  import intent_pkg::*;

  // The pin must rise and fall with the wrapper's clock, never on its other edge.
  always @(posedge pin) begin
    evaluate(MACRO_CLOCK_OFF_EDGE, 1'b1);
    assert (clock === 1'b1)
    else fail(MACRO_CLOCK_OFF_EDGE, $sformatf("%m: macro clock pin rose while its clock was low"));
  end

  always @(negedge pin) begin
    evaluate(MACRO_CLOCK_OFF_EDGE, 1'b0);
    assert (clock === 1'b0)
    else fail(MACRO_CLOCK_OFF_EDGE, $sformatf("%m: macro clock pin fell while its clock was high"));
  end

endmodule
