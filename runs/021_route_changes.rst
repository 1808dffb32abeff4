.. ---------------------------------------------------------------------------
.. 021_route_changes.rst: nets timed by their new routes, shift-mode delays
.. ---------------------------------------------------------------------------

===============================================================
Run 021: nets timed by their new routes, shift-mode delay cells
===============================================================

The last two sessions of the closing round at commit 7d3acce on run 017's
wired database (5_9_close_wired, as in run 020), then the final stage, the
project's checks and a subset of the sign-off command (slack, clocks,
electrical, antenna and routing) without --record, in a clone.

Changes
=======

From the causes read from run 020's databases:

- After its new global route, the repair session compares each net's
  global-route estimate with the extraction of the wiring session's routes
  (scripts/route_changes.py) and times the nets that grew over 1.2 times
  plus 8 fF by their global routes, not by their old wiring.
- clock_sides moves or twins only tree buffers whose input a 16x buffer
  drives; run 020's twin on the output of u_ibuf_a's capture clock gate is
  gone.
- The shift mode is timed in a session of its own on a copy of the repair
  database (eco_close_shift_list.tcl), and each chain link (SCD pin) under
  a 0.15 ns margin takes delay cells.

The closing round
=================

The new global route grew 165 nets over the threshold, and the session
timed 219 nets by their global routes for that reason (54 had no old
wiring). 46 tree buffers moved and 54 twinned; the tree buffer behind
u_ibuf_a's capture clock gate and one behind a delay cell were left. After
the repairs the session read setup +0.11 ns; the functional hold delays
took 40 of 50 endpoints under the margin (hold -0.06 ns after them). The
shift-mode session listed 1,898 chain links under 0.15 ns (35 under 0 ns,
worst -0.39 ns) and 98 other endpoints (output ports, left to the port
budgets); 1,895 links took 1,901 delay cells. Legalising them moved cells
by 45,669 um in all (24 um on average, 199.7 um at most) and raised the
placement's wire length estimate by 70,000 um; the session then read
functional hold -0.27 ns (the fetch registers of the offset unit of share
A). 178 diodes; hold buffers 5.78% of cell area. Detailed route of every
net: 44,637 violations after the first pass, 0 after the eighth; wire
length 6,488,615 um (run 020: 6,345,863); check_antennas after the route:
56 nets.

Sign-off subset
===============

The sign-off command's subset on the GDS (clone at commit 7d3acce), with
run 020's recorded figures in brackets:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func slow -1.656 ns (86 endpoints, TNS -24.5 ns)
                    [-1.186, 62, -16.88], worst through a buf_1 on 554 fF and a
                    buf_2 on 453 fF into u_ofs_a1's BIST fail flag; capture
                    setup -0.811 ns (54); hold func slow passes [-0.722], typical
                    -0.0035 ns (2), fast -0.092 ns (11, key store words into
                    the SRAM data pins of u_rk_a0) [-0.122, 12]; shift hold
                    -0.257 ns at slow (2), -0.189 ns at fast (21) [-1.412]
electrical  open    103 slew and 50 capacitance misses at slow [26, 16]; worst a
                    buf_1 of the offset unit of share A on 938 fF, fetch[74] of
                    that unit on 592 fF
clocks      open    clock slew 552 ps at typical at 8 register clock pins [663,
                    8], the worst again at the offset unit of share A's
                    checksum registers; port skew passes
antenna     open    56 nets over the ratio [35]
routing     pass    0 violations, opens and shorts
=========== ======= ===============================================================

The project's checks on the same GDS: check-layout (hold buffers 5.78%,
utilization 67.5%, cells 1,411,128 um2), structure, check-scan-enable and
the scan shift simulation of all 16 chains pass.

Findings
========

- Timing nets by their new global routes and leaving clock gates' outputs
  alone closed functional hold at slow (-0.72 ns to a pass) and took shift
  hold from -1.41 ns to -0.26 ns.
- The 1,901 shift-mode delay cells cost more than they gave: their
  legalisation spread cells in the crowded channels between the SRAM rows,
  so that flops and placement buffers drive cells up to 200 um away, and
  the final routes detoured round the added congestion. Setup, the
  electrical limits and the antenna count all got worse than in run 020.
- The shift-mode estimate missed by up to 0.4 ns at the links that still
  fail, so a margin cannot stand in for accuracy there.
- Next (run 023, commit 6509045): the shift links take delay cells under
  the functional margin (0.06 ns); nets that the session changes are timed
  by their global routes scaled for the detailed router's longer routes
  and the corner; a second functional hold pass; shorter delay cells where
  setup slack is short; 30% drive margins and a 30% antenna margin.
