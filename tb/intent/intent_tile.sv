// Register-file reads and the clock gate of one tile. A bank may be read only
// in the eight issue cycles of a slot that issues and names a register for
// that operand. The tile's gated clock must rise whenever a row is in flight
// or a write is due, and may rise only then or one edge after, which clears
// the last valid bit.
module intent_tile
  import qe_pkg::*;
(
  input logic clk_core,
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic step_start,
  input slot_bundle_t slot,
  input logic [5:0] stage_valid,
  input logic write_wake,
  input logic write_valid,
  input logic write_pending,
  input logic read_a_enable,
  input logic read_b_enable
);

  import intent_pkg::*;

  // issuing slot, live and not NOP, with a destination
  logic [9:0] destination;
  logic slot_issues;
  logic names_register_a;
  logic names_register_b;

  assign destination = slot_dst(slot.word);
  assign slot_issues = slot.live && slot_op(slot.word) != OP_NOP && destination[9:8] != DST_NONE;
  assign names_register_a = !slot.word[23];
  assign names_register_b = slot.word[18:17] == SRC_B_REGISTER;

  // reads, at each edge of the register-file clock
  logic read_armed = 1'b0;
  int rows_left = 0;
  logic window_a = 1'b0;
  logic window_b = 1'b0;

  always @(posedge clk) begin
    if (read_armed) begin
      evaluate(REGFILE_READ_WITHOUT_ISSUE, read_a_enable);
      assert (!read_a_enable || (rows_left != 0 && window_a))
      else fail(REGFILE_READ_WITHOUT_ISSUE, $sformatf("%m: bank A read with no issuing slot naming a register for A"));
      evaluate(REGFILE_READ_WITHOUT_ISSUE, read_b_enable);
      assert (!read_b_enable || (rows_left != 0 && window_b))
      else fail(REGFILE_READ_WITHOUT_ISSUE, $sformatf("%m: bank B read with no issuing slot naming a register for B"));
    end

    if (reset) begin
      read_armed = 1'b1;
      rows_left = 0;
      window_a = 1'b0;
      window_b = 1'b0;
    end else if (step_start) begin
      rows_left = 8;
      window_a = slot_issues && names_register_a;
      window_b = slot_issues && names_register_b;
    end else if (rows_left != 0) begin
      rows_left = rows_left - 1;
    end
  end

  // clock gate, values before each clk_core edge
  logic clock_armed = 1'b0;
  logic gated_edge = 1'b0;
  logic in_reset = 1'b0;
  logic needs_clock = 1'b0;
  logic has_work = 1'b0;
  logic had_work = 1'b0;

  always @(posedge clk) begin
    gated_edge = 1'b1;
  end

  always @(posedge clk_core) begin
    had_work = has_work;
    in_reset = reset;
    needs_clock = (step_start && slot_issues) || stage_valid != 6'b0 || write_valid || write_pending;
    has_work = reset || scan_en || needs_clock || write_wake;
    if (reset) begin
      clock_armed = 1'b1;
    end
  end

  always @(negedge clk_core) begin
    if (clock_armed) begin
      evaluate(TILE_CLOCK_WITHOUT_WORK, gated_edge);
      assert (!gated_edge || has_work || had_work)
      else fail(TILE_CLOCK_WITHOUT_WORK, $sformatf("%m: gated clock rose with no row in flight and no write due"));
      if (!in_reset) begin
        evaluate(TILE_CLOCK_STOPPED_WITH_WORK, needs_clock);
        assert (!needs_clock || gated_edge)
        else fail(TILE_CLOCK_STOPPED_WITH_WORK, $sformatf("%m: gated clock stopped with a row in flight or a write due"));
      end
    end
    gated_edge = 1'b0;
  end

endmodule
