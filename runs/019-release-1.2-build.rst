Run 019: release 1.2 built by the flow at 12 threads
====================================================

``make final THREADS=12`` ran in build/flow from the scripts of 1206dcc,
and stopped in the post-route stage (below).
Synthesis to the spares stage came out byte-equal to run 018, and the tree
stage's database too (``cmp`` on 3_spares.odb and 4_cts.odb), so the tree
figures are run 018's: leaves 328.9 to 368.7 ps, 1,913 hold buffers,
setup/hold +17.6/+1.6 ps on placement estimates.

The hold gap on the tree's database
-----------------------------------

Run 018 left open why func hold on 4_cts.odb read -29.7 ps at FF in a new
session, against the tree stage's own +1.6 ps. The new session had left out
the tree stage's clock wire model (``set_wire_rc -clock -layer M5``) and
estimated the clock nets with the platform's clock values, more than twice
M5's resistance. The worst path ran to a register file's ``wclk``, 83 ps
after its launching flop. With the M5 setting in the same script, func hold
at FF read +1.56 ps on the same database, and +1.6 ps is the stage's line.
Clearing the timer (``sta::clear_sta``) plays no part: every stage from
global route on sets the same clock model, and its clock nets are routed.

Global route
------------

Global route, on the fitted wire values (``FLW-0160``), began at::

   [INFO FLW-0161] Global route, func, slow: setup WNS 10.77 ps, TNS 0.0 ps, hold WNS 12.94 ps, TNS 0.0 ps.
   [INFO FLW-0161] Global route, func, typical: setup WNS 146.62 ps, TNS 0.0 ps, hold WNS 6.40 ps, TNS 0.0 ps.
   [INFO FLW-0161] Global route, func, fast: setup WNS 205.08 ps, TNS 0.0 ps, hold WNS -3.09 ps, TNS -27.2 ps.

Run 018, on the same tree with the kit's wire values, began at -15.78 ps of
setup at SS. Electrical repair added 11 buffers. Setup repair to 20 ps took
20 endpoints to +20.17 ps with 9 threshold swaps. Functional hold repair to
11 ps found 4,219 endpoints and inserted 4,038 buffers (+1.4% area) in about
35 minutes, the shift SDC 47 more, and the port repair 9 delay cells. The
stage ended at::

   [INFO FLW-0161] After repair, shift, slow: setup WNS 4727.34 ps, TNS 0.0 ps, hold WNS 27.43 ps, TNS 0.0 ps.
   [INFO FLW-0161] After repair, shift, typical: setup WNS 4800.38 ps, TNS 0.0 ps, hold WNS 18.25 ps, TNS 0.0 ps.
   [INFO FLW-0161] After repair, shift, fast: setup WNS 4840.85 ps, TNS 0.0 ps, hold WNS 9.09 ps, TNS 0.0 ps.
   [INFO FLW-0161] After repair, func, slow: setup WNS 20.17 ps, TNS 0.0 ps, hold WNS 21.17 ps, TNS 0.0 ps.
   [INFO FLW-0161] After repair, func, typical: setup WNS 143.22 ps, TNS 0.0 ps, hold WNS 17.87 ps, TNS 0.0 ps.
   [INFO FLW-0161] After repair, func, fast: setup WNS 202.28 ps, TNS 0.0 ps, hold WNS 8.04 ps, TNS 0.0 ps.

Hold at FF fell under the 11 ps of the repair after the port delay cells
were legalised and the nets routed again (worst: a schedule SRAM data input
at +8.04 ps). The global routes had no overflow (M2 35.5%, M3 36.7% used).
The stage took 4,096 s at a 4.1 GB peak; hold repair runs on one core.

Detailed route
--------------

Markers fell from 24,184 after the first pass to 3,525, 2,477, 58, 11, 7,
7 and 0. The stage took 4,876 s (81 minutes) at a 33.7 GB peak (run 017 on
1.0: 66 minutes, 32.5 GB).

On the extracted wires, before any post-route change::

   [INFO FLW-0161] Routed, func, slow: setup WNS -14.05 ps, TNS -69.8 ps, hold WNS 18.82 ps, TNS 0.0 ps.
   [INFO FLW-0161] Routed, func, typical: setup WNS 124.27 ps, TNS 0.0 ps, hold WNS 10.42 ps, TNS 0.0 ps.
   [INFO FLW-0161] Routed, func, fast: setup WNS 178.93 ps, TNS 0.0 ps, hold WNS 1.92 ps, TNS 0.0 ps.
   [INFO FLW-0161] Routed, shift, slow: setup WNS 4747.24 ps, TNS 0.0 ps, hold WNS 14.70 ps, TNS 0.0 ps.
   [INFO FLW-0161] Routed, shift, typical: setup WNS 4812.12 ps, TNS 0.0 ps, hold WNS 12.95 ps, TNS 0.0 ps.
   [INFO FLW-0161] Routed, shift, fast: setup WNS 4847.14 ps, TNS 0.0 ps, hold WNS 4.07 ps, TNS 0.0 ps.

Setup at SS lost 34 ps from global route's +20.17 ps. The worst path is
the multiplier operand select of tile 7 (``g_tile[7].u_tile.operand_op[0]``
to ``...g_level[4].g_group[0].z[25]``), 1.1's worst path too. Its launch
clock arrives at 313.9 ps and its capture clock at 269.0 ps, and a NOR2x1
on it drives 8 loads with a 109 ps edge. Worst hold at FF fell by 6.1 ps,
close to run 017's mean loss.

Post-route stage
----------------

The repair session (1,683 s, 11.2 GB) found func SS setup, func FF hold and
shift FF hold under their bounds (``FLW-0171``). Setup repair took the 14
failing endpoints to +4.29 ps on the extracted wires with 6 threshold swaps.
Hold repair to 9 ps found 122 functional and 9 shift endpoints, and
``repair_left_hold`` gave two schedule SRAM data inputs a delay cell each::

   [INFO FLW-0172] 134 cells added and 6 resized or moved, listed in build/flow/reports/5_post_changes.txt.
   [INFO FLW-0173] 288 nets lose their wires, listed in build/flow/reports/5_post_rerouted_nets.txt.

The first routing round (871 s, 30.5 GB) stopped on DRT-1231 at the scan
enable pin of ``g_tile[5].u_tile.g_logic.u_alu.operand_b_q[3]``, a flop
that the repair neither moved nor resized, as in 1.1's ECO. Its row
neighbours, an OA222x2 abutting on its left and two scan flops, were all
unchanged (``FLW-0181``), so the new cells' placement is not the cause. The
second round routed that net again from new guides.
It stopped on DRT-1231 again, at the scan enable pin of
``g_tile[3].u_tile.result_row[10]``, another unchanged flop whose
neighbours (a NOR2x1, a scan flop and two hold buffers of global route)
were all unchanged. Neither scan enable net was among the 288 nets whose
wires the repair removed. Both pins are the SE pin of an SDFHx1, as was
1.1's (``g_tile[3].u_tile.register_a[15]``), so the fault follows that
cell's scan pins and not the repair's placement. The third and last round
routed both nets again, passed its first pass with no DRT-1231, and stopped in its third
pass on DRT-1231 at the scan input pin of ``u_ingress.data_q[193]``,
again an SDFHx1 pin::

   FAIL post_route three routing rounds stopped on DRT-1231
   make: *** [Makefile:219: build/flow/5_post.odb] Error 1

The rounds took 871, 1,491 and 2,123 s, each at about a 33 GB peak, so the
stage spent 28 minutes in repair and 75 in routing without a result,
against the 40 minutes that the stage was given. The repaired database
(5_post_placed.odb) is kept in the build folder, but there is no routed
1.2 database after repair, no final database and no sign-off from this
run.

Open after this run
-------------------

* DRT-1231 in the post-route routing rounds. Three rounds stopped at three
  different SDFHx1 pins (SE, SE, SI) on nets that the repair did not touch
  (none is in 5_post_rerouted_nets.txt). The first two stood next to
  unchanged cells; the third's neighbours were not logged, since the stage
  ran no fourth round. The third stop came in a later pass of the
  router. Routing one net again per round does not converge. The next
  attempt should route the round from the kept guides with every signal
  wire destroyed, which 'signoff help closing' (section ECOs) reports as
  clean in 20 minutes with slack within 7 ps, or
  compute every pin's access before the round; either is to be judged on
  5_post_placed.odb first.
* Worst setup at SS falls by about 34 ps from global route to the routed
  wires, and the routed worst is a path with 45 ps of clock skew against
  it. The post-route repair took it to +4.29 ps with 6 swaps on the
  extracted wires, but that result has not been routed and timed.
* Hold repair at global route runs on one core (68 minutes for the stage).
* The final database's mean clock arrivals (F4), clock and slew figures,
  the shift simulation with spares, hold cells by class and sign-off are
  not yet measured on 1.2.
