Run 018: first build of the 1.2 flow, to the shift repair at global route
=========================================================================

The 1.2 flow was built from the working tree of 17cccde's scripts in
build/flow at 12 threads up to the clock tree, and its global route was run
on a copy of that database at 4 threads, with the kit's wire values in
place of flow/wire_rc.tcl, because the fit of run 017 was not ready yet. It
stopped in global route, and nothing of it was routed.

Synthesis to scan stitching, with the new setup.tcl, gave databases
byte-equal to run 017's (1.0's). The spares stage added 58 groups::

   [INFO FLW-0202] Grid of 11 x 6 cells, 24.94 x 22.68 um; 58 groups, 24 moved beside macros, 8 dropped.
   [INFO FLW-0200] 58 spare groups, 986 cells (812 gates, 116 flops, 58 tie cells), 109.1 um2, 1.08% of 10089.6 um2 of standard cells.

The tree builder took the 116 spare flops as leaves without complaint, and
the tree stage's figures moved little against 1.0's:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - 1.0 (run 017)
     - 1.2 (run 018)
   * - Leaf arrivals after balancing
     - 328.3 to 368.2 ps
     - 328.9 to 368.7 ps
   * - Hold buffers
     - 1,928
     - 1,913
   * - Worst setup, hold (placement estimates)
     - +14.6, +1.6 ps
     - +17.6, +1.6 ps
   * - Design area
     - 20,401 um2
     - 20,533 um2

On that database the spare check passed all nine rules (farthest row point
17.5 um from a group, 1.00% of 10,870 um2), scan_chains.tcl counted 0 flops
without scan beside the 116 spares, and ``signoff run --early`` passed all
its checks with the same figures as without the spares.

Global route began at ``func, slow: setup WNS -15.78 ps ... hold WNS 12.50
ps``, ``typical: ... hold WNS 5.84 ps`` and ``fast: ... hold WNS -3.41 ps``.
The functional hold repair at 11 ps found 4,072 endpoints and inserted 3,916
hold buffers (1.0: 3,387 and 3,268 at 10 ps, without TT). It took about 50
minutes at 4 threads, with almost all of the time in incremental global
routing after each buffer (a stack sample showed
``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``). The
stage then stopped::

   Error: shift.sdc, 44 scan_in[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

flow/setup.tcl clears the timer before it reads another mode, but the
installation's ``at_mean_arrival`` keeps its own record of input delays with
a reference pin, and that record survived. 2827b3a clears it with the timer.
Reading func, shift, func and shift in turn on the tree's database then gave
the same figures each time, and hold repair ran after the switch.

Open after this run
-------------------

* On the tree's database, func hold read +4.3 ps at SS, -11.3 ps at TT and
  -29.7 ps at FF once the timer had been cleared and the SDC read again on
  placement estimates, while the tree stage's own last line reads +1.6 ps.
  The stage repairs with scan_en free, and the TT corner is new, but the
  difference at FF is not explained yet. It must be before the next build
  relies on the cleared timer.
* Global route's hold repair at three corners will take well over the 22
  minutes of 1.0's stage. The next build runs it at 12 threads.
* The post-route stage (flow/post_route.sh) has run only its timing
  session, in the margin test below, and not its repair or routing round.

The post-route stage's margin test
----------------------------------

``make post-route-margin POST_MARGIN_DB=<run 017's 6_final.odb>`` ran the
stage's timing session on 1.0's final database with a 40 ps hold margin.
It extracted, timed both modes at every corner (func: setup +8.67 ps at SS,
hold +4.87, +4.93 and +1.29 ps at SS, TT and FF; shift: hold +24.49,
+14.80 and +2.34 ps), gave six FLW-0192 warnings naming endpoints, and kept
its database as 5_post.odb, as finding F1 asks. A first try on 1.0's
5_route.odb stopped on the shift SDC, before the fix of 2827b3a, and would
have failed anyway on that database's -8.22 ps of setup at SS, which 1.0's
threshold swaps mend later.

The warning lists endpoints by path group and not by slack, so the worst
endpoint is not the first named (func, SS: register port SI pins at +26.86
ps come first, while the worst is +4.87 ps). The timing session reads each
missed mode again for its list, which took about 25 minutes for six misses
at 12 threads. Both want mending before the stage is relied on.
