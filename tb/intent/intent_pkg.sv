// counts and failure report shared by the bound checkers
package intent_pkg;

  // checks
  localparam int REGFILE_READ_WITHOUT_ISSUE = 0;
  localparam int TILE_CLOCK_WITHOUT_WORK = 1;
  localparam int TILE_CLOCK_STOPPED_WITH_WORK = 2;
  localparam int CORE_READY_WITHOUT_LINK = 3;
  localparam int MACRO_CLOCK_OFF_EDGE = 4;
  localparam int BATCHES_STEP_NOT_ONE = 5;
  localparam int BATCHES_CARRY_INTO_BIT_23 = 6;
  localparam int CHECKS = 7;

  // Evaluations and antecedents of each check over the run. A check whose
  // antecedent never held has judged nothing, and the run fails it as vacuous.
  longint unsigned evaluated [CHECKS];
  longint unsigned fired [CHECKS];

  // Step that the white-box test gave BATCHES by deposit, taken into the expected count
  logic [31:0] batches_deposit = 32'h0;

  function automatic string check_name(input int check);
    case (check)
      REGFILE_READ_WITHOUT_ISSUE: return "regfile_read_without_issue";
      TILE_CLOCK_WITHOUT_WORK: return "tile_clock_without_work";
      TILE_CLOCK_STOPPED_WITH_WORK: return "tile_clock_stopped_with_work";
      CORE_READY_WITHOUT_LINK: return "core_ready_without_link";
      MACRO_CLOCK_OFF_EDGE: return "macro_clock_off_edge";
      BATCHES_STEP_NOT_ONE: return "batches_step_not_one";
      BATCHES_CARRY_INTO_BIT_23: return "batches_carry_into_bit_23";
      default: return "unknown";
    endcase
  endfunction

  function automatic void evaluate(input int check, input logic antecedent);
    evaluated[check]++;
    if (antecedent === 1'b1) begin
      fired[check]++;
    end
  endfunction

  // failure, the detail and then the fixed message on a line of its own
  task automatic fail(input int check, input string detail);
    $display("[%0.3f ns] %s", $realtime, detail);
    $display("INTENT FAIL %s", check_name(check));
    $fatal(1, "INTENT FAIL %s", check_name(check));
  endtask

endpackage
