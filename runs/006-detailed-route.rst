Run 006: decap, filler and detailed route
=========================================

flow/route.tcl took the globally routed database of run 005. Two starts
failed at once and were fixed in the script:

* ``[ERROR DPL-0050] No fillers found for RVTN.`` The placer fills each gap
  with cells of its neighbours' threshold implant, so decap and filler
  cells of all three flavours must be offered.
* ``[ERROR DPL-0002] Could not fill gap of 3 sites``. Decap cells alone do
  not fit every gap, so decap and filler now go in together, before the
  router, which then sees the decap cells' M1 shapes. 113,293 cells fill
  the rows.

The router then cleared its markers in seven passes::

   [INFO DRT-0199]   Number of violations = 20494.
   [INFO DRT-0199]   Number of violations = 2635.
   [INFO DRT-0199]   Number of violations = 1554.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The first pass's markers were mostly on M2 (6,219 end-of-line keep-outs and
1,780 shorts), as expected for ASAP7's pin access, and M3 took the most wire.
Its pin access took 10 minutes and the first two passes 33 and 35 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers at the end
     - 0
   * - Signal wire (M2, M3, M4, M5, M6, M7)
     - 564 mm (108, 213, 129, 52, 56, 6)
   * - Vias
     - 796,477
   * - Stage time at 8 threads
     - 107 minutes
   * - Peak memory
     - 30 GB

The stage ends by writing the database and then extracting it with the
platform's rules for the ECO stage, since extraction drops the router's
patches from the database in memory. This run used the SDC as it stood before
the reset pins' input delays were moved to the clock source, so its timing
is superseded by the next full run.
