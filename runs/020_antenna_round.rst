.. ---------------------------------------------------------------------------
.. 020_antenna_round.rst: SRAM pin buffers, hold delays and the antenna round
.. ---------------------------------------------------------------------------

============================================================
Run 020: SRAM pin buffers, hold delays and the antenna round
============================================================

The last two sessions of the closing round at commit ce44ffb on run 017's
wired database (5_9_close_wired), a trial of the antenna round (make
eco-antenna at commit 181977b, its route again at 788fea1), then the final stage on the
closing round's routes, the project's checks and a subset of the sign-off
command (slack, clocks, electrical, antenna and routing) without --record,
in a clone.

Changes
=======

From the causes found in runs 018 and 019:

- SRAM pins on long wires get a 4x buffer at the pin before the repairs:
  inputs over 0.45 ns of slew at slow, outputs over 50 fF.
- The drive and setup repairs bar the delay cells as well as the 1x and 2x
  buffers.
- The hold endpoints that the hold repair leaves get delay cells at their
  pins, as far as their setup slack allows.
- The clock-side twins count antenna diodes towards the fanout limit.
- The antenna round (new): on the closing round's detailed routes, delay
  cells at the functional and shift hold endpoints on the routed extraction
  (one session a mode), repair_antennas on the detailed wires, and a route of
  the changed nets alone in a session read from DEF, whose routes are copied
  back into the database.

The closing round
=================

As in run 019 up to the global route (46 tree buffers moved, 56 twinned; no
overflow), then: 475 SRAM input pins and 17 output pins buffered;
repair_design 52 buffers on 203 nets, 34 cells resized; setup repair 69
buffers, 86 cells sized up; hold repair 1 buffer; the session then read
setup -0.26 ns and hold -0.37 ns, and 42 of the 50 endpoints under the hold
margin took delay cells (hold -0.01 ns after them). Antennas on the global
routes: 264 violations, 230 jumpers and 198 diodes in four passes, none
left there. Detailed route of every net: 43,772 violations after the first
pass, then 18,979, 18,195, 522, 65, 11, 11 and 0 (65 minutes on 12
threads). check_antennas after the route: 35 nets.

The antenna round
=================

On the extraction of those routes the functional mode read setup -1.19 ns
(TNS -16.9 ns) and hold -0.72 ns; 23 of 25 endpoints under the 0.05 ns
margin took delay cells (two output registers left for want of setup
slack). The shift mode read hold -1.41 ns: 233 chain links took delay cells,
and 41 output ports were left to the sign-off command's port budgets.
check_antennas on the detailed wires: 34 nets; repair_antennas added diodes
on all 34. 601 nets to route.

The route session read the DEF and the stored guides, and the router's
pin access took 5 minutes on 12 threads; then it stopped on wires that it
had written itself (DRT-1010, a jog read as a diagonal segment) on 83 nets,
each on an SRAM pin or a port, among them 4x buffers that the closing round
had put at SRAM pins: on run 017's routes, read from DEF, the same route
had met none. With those 83 nets' wires taken out and routed again as well,
its first pass had 17,710 violations at 30% of the die, against 1,409 for
the whole first pass on run 017's routes. The round was stopped for time;
the final stage took the closing round's routes (5_route) without it, and
the round left the make signoff chain as a trial stage.

Sign-off subset
===============

The sign-off command's subset on the GDS of the closing round's routes (at
the clone's commit 788fea1, whose closing round is that of ce44ffb):

=========== ======= ===============================================================
Check       Result  Figures (run 019 in brackets)
=========== ======= ===============================================================
slack       open    setup func and capture slow -1.186 ns (62 and 56 endpoints,
                    TNS -16.88 ns in func) [-1.386, 51, -20.32]; hold func
                    -0.722 ns at slow, -0.381 typical, -0.122 fast (4, 4 and 12
                    endpoints, the BIST compare registers of u_ibuf_a again)
                    [-0.500, -0.256, -0.049]; capture hold -0.0015 ns at slow (1);
                    shift hold -1.412 ns at slow (46 chain links) [-1.115, 44]
clocks      open    clock slew 663 ps at typical at 8 register clock pins [670,
                    9]; port skew passes
electrical  open    26 slew and 16 capacitance misses at slow [32, 23]; worst
                    slew 4.32 ns at the load of the a22oi_1 on the net round the
                    left SRAM stack; u_ibuf_a A_DIN[54] 0.97 ns at typical
antenna     open    35 nets over the ratio [48]
routing     pass    0 violations, opens and shorts
=========== ======= ===============================================================

The project's checks on the same GDS: check-floorplan, check-layout (hold
buffers 3.67%, utilization 66.7% with the tree, repairs and taps),
structure, xcheck, check-scan-enable and the scan shift simulation of all
16 chains pass. Standard cell area 1,380,499 um2.

Findings
========

- The SRAM pin buffers took the electrical misses down, but u_ibuf_a
  A_DIN[54] still reads 0.97 ns at typical: the session chose pins by their
  slew on the wiring session's routes, and the pin's new route is longer.
- The hold delays of the closing round worked on the global routes; the BIST
  compare registers of u_ibuf_a were not under the margin there and miss
  after the final route, by more than in run 019.
- Setup improved by 0.2 ns and TNS by 3.4 ns; the worst path is the same net
  round the left SRAM stack.
- The antenna round's route, which would have placed delay cells at the
  functional and shift hold endpoints on the final routes, did not converge
  on this database.

Whole sign-off with --record
============================

The sign-off command, whole and with --record, on the same GDS in a clone
at commit 474ffc7 (6 cores): SIGNOFF OPEN, 24 checks pass, drc among them
(main and extra rules, 5,550 s), lvs, gatesim, power (118.6 mW) and ir
(0.70%). The open checks and their figures are those of the subset above,
and mutants 25 of 30 (bar 85%; 17 of 20 control). runs/signoff.csv holds
its figures.

Causes found after the run
==========================

Read from this run's databases (5_9_close_wired, 5_9_close_repaired,
6_final) and extractions:

- The worst setup path's a22oi_1 net read 133 fF on the wiring session's
  routes, which the repair session used for every net that it did not
  edit, and 298 fF at typical once routed again from the new global route
  (round the left SRAM stack). The same held for the flop on 491 fF behind
  the second worst path. 71 nets grew over 1.5 times plus 20 fF from the
  wiring session's extraction to the final one; the new global-route
  estimate flags 61 of them.
- The functional hold miss at u_ibuf_a and the shift hold misses at the
  chain links into u_ibuf_a follow a clock-side twin that the round hung on
  the output of u_ibuf_a's capture clock gate (an slgcp_1): the gate's net
  went from 122 fF to 346 fF, 1.9 ns at slow.
- Against the final extraction, the global-route estimate reads nets over
  100 fF about 1.3 times too low at the median (the detailed router's
  detours) and nets under 30 fF about 0.85 times too high.
