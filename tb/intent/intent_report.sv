// counts of every check at the end of a run, bound into qe_engine
module intent_report;

  import intent_pkg::*;

  // A build with --no-assert drops every assertion and would pass silently.
  // This one always fails, so its action shows that the checks are in.
  logic assertions_on = 1'b0;

  initial begin
    assert (1'b0)
    else assertions_on = 1'b1;
  end

  final begin
    for (int check = 0; check < CHECKS; check++) begin
      $display("INTENT COUNT %s %0d %0d", check_name(check), evaluated[check], fired[check]);
    end
    if (assertions_on) begin
      $display("INTENT RUN END");
    end else begin
      $display("INTENT FAIL assertions_off");
    end
  end

endmodule
