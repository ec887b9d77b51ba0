Run 007: trial sign-off on run 006's routed database
====================================================

While the next full pass ran its global route, flow/final.tcl and the GDS
stream ran on run 006's routed database (commit ac4fc48, the functional SDC
with the reset bounds from the clock source), and the sign-off command ran
its logic, layout, deck and timing groups on the result::

   signoff run <copy of signoff/qe_engine.toml naming the trial files> \
     --only logic,layout,decks,timing -j 4

The function group (bench, coverage, mutants, gate-level simulation) and the
project group were left out, since the bench runs in CI and the database
was known to be stale. The run took 52 minutes, 35 of them in the DRC deck.

What it showed
--------------

* placement, macros, grid, routing, antenna, lvs, drc, corners, clocks, sdc,
  constrained and exceptions had no failing item. Each reported FAIL only
  because its row in signoff/pending had nothing left to hold
  (``fail pending/*: nothing fails under the pending row``).
* The tool's own notes: ``the deck ran on 79 of the die's 392 windows``,
  ``41742 markers lie in 16 rules that stock blocks break too, and are not
  judged``, ``asap7 has no LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted``, and the macros are black
  boxes taken as their LEF pins.
* equiv, rtl, structure, crossings, power and ir could not read the netlist::

     ERROR: Cannot add cell `\clock_delay_0' because a signal with the same
     name was already created

  This is the clock-tree naming fault of runs 003 to 006, fixed in
  flow/cts.tcl at 71c886d. The same names left six clock-gate enable nets
  without parasitics (``6 of 77184 loaded nets have no or partial
  parasitics``).
* electrical: ``slew/func/SS: 7 pins over; worst
  g_tile[2].u_tile.u_clock_gate.u_cell_clone_50/SE 0.3427 ns (at most
  0.32)``, on the scan enable's net to the cloned clock gates, 44 pins at FF.
  The estimates of the routing stages had kept these under the limit.
* slack: setup ``-0.001564 ns`` at SS on one path into
  ``u_ingress.data_validity[0]``; hold ``-0.21645 ns`` from ``rst_core_n`` to
  the first stage of its synchroniser and ``-0.16288 ns`` from ``rst_core_n``
  to ``in_tready``. Run 006's database was repaired under the old reset
  input delay, so nothing had repaired these hold paths under the new one.
  Shift mode hold missed by 0.7 ps at FF on ``scan_in[7]``.

.. list-table::
   :header-rows: 1

   * - Figure (run 007, stale database)
     - Value
   * - Die, core
     - 38,221 um2, 37,329 um2
   * - Cell area, placed cells
     - 10,880 um2, 75,285 cells (55.0% with macros)
   * - Router and deck violations
     - 0 and 0 (judged rules, sampled windows)
   * - Clock latency, skew, port skew, clock slew (SS)
     - 274.6 ps, 58.5 ps, 26.7 ps, 60.0 ps
   * - Setup and hold slack (SS, func)
     - -1.6 ps and -216.4 ps

What it decided
---------------

flow/eco.tcl now checks the worst slew against its limit on the extracted
database and runs ``repair_design -slew_margin 10 -cap_margin 10`` ahead of
the setup and hold repair. Run on the same database with 4 threads, the ECO
inserted 7 buffers on the 9 nets over the limit, resized 17 cells for setup
(-1.6 to +10.5 ps) and rerouted 131 nets; its detailed route was stopped at
20% to free memory for the next full pass. Its hold repair on the reset
paths stalled at -60.3 ps (``RSZ-0064``), which the next full pass meets
earlier, in the clock-tree and global-route repairs.
