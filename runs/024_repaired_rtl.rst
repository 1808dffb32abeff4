.. ---------------------------------------------------------------------------
.. 024_repaired_rtl.rst: layout of the repaired RTL from synthesis
.. ---------------------------------------------------------------------------

==============================================
Run 024: layout of the repaired RTL, part one
==============================================

The sequencer and key-port repairs of commit 87c8b9b change the RTL, so the
block is laid out again from synthesis with the make signoff chain, at the
flow inputs of commit bd3e42b (the repaired RTL and 0.5 ns of hold
uncertainty between clk and lite_clk, which the clock-tree stage's repair
read). Run 024a took the route stage's database to GDS in a clone (make
finish) and ran the project's checks, the test timing reports and a subset
of the sign-off command without --record: slack, clocks, electrical,
antenna, routing and gatesim, then size, placement, structure, grid,
crossings, equiv, macros, lvs, exceptions, sdc and constrained, then power
and ir. drc, bench, mutants and coverage were not run on it (on the repaired
RTL a run of lock, design, bench, mutants and coverage in the checkout
passed all but mutants, which caught 25 of 30 as before). The clone ran make
finish at commit bd3e42b and the later sign-off parts at ac5e023, whose RTL,
bench, constraints and flow scripts up to the route stage are those of
bd3e42b. The ECO rounds of run 024 (make eco, eco-drive and eco-close) were
still running when this record was written.

Stages
======

The table lists each stage of run 024 with its wall time on 8 threads.

============= ========= =====================================================
Stage         Time      Result
============= ========= =====================================================
synth         3 min     1,851,757 um2 with macros
floorplan     1 min
place         11 min
cts           30 min    setup +0.13 ns on placement estimates; hold delays
                        0.76% of cell area in func (598 cells), 0.85% after
                        capture, 1.24% after shift
route         167 min   global route 29 min, repair on its parasitics:
                        setup -0.823 ns, TNS -198 ns, hold +0.030 ns;
                        detailed route 78 min to 0 violations, then four
                        antenna repair rounds, 0 antenna nets
============= ========= =====================================================

The global route's usage table ended with one gcell of Metal5 over its
capacity (26 on 25, beside the offset unit of share A at x = 461 um), and
the overflow check passed it: it read the last line that began with
"Total", which was the repairs' "Total Placement Failures: 0". The check now
reads the usage table's Total row only, and fails on this log; the route
stage gets up to 50 extra congestion iterations, which on run 024's tree
database end without overflow after the 17th, at 4 threads and at the
flow's 8 (commit 953976b).
Run 024's own databases come from the route with the one overflowed gcell,
which detailed routing cleared.

Run 024a sign-off subset
========================

From the sign-off command in the clone (build/signoff/quick). The route
stage's database has had no repair on extracted wiring yet, so it stands
where the release of run 013 stood:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func and capture slow -6.355 ns (1,000 endpoints, TNS
                    -707 ns), u_state_a/result[33] to u_offset_a/sum[65]
                    through a driver slewing 6.7 ns; typical -0.570 ns (7);
                    hold func slow -0.135 ns, typical -0.146 ns, fast -0.159 ns
                    (149 endpoints); capture hold as func; shift hold -0.594 ns
                    at slow (120 endpoints, u_offset_a/sum[40] to mask_in[40]);
                    44 of 57 items pass
electrical  open    239 slew and 183 capacitance misses at slow, worst slew
                    6.73 ns, worst load 832 fF; fanout 16 at two clock root
                    buffers (u_use_gate and a Trivium state gate)
clocks      open    clock slew 915 ps at typical at 222 register clock pins,
                    the worst at u_offset_a/mask_in[45]; port skew passes; 27
                    of 30 items pass
antenna     pass    no net over the ratio (the item fails only because the
                    pending row lists antenna)
routing     pass    0 violations, opens and shorts
gatesim     pass    every bench run, test=late_beats among them, on the
                    synthesized and the final netlist (24 of 24 items)
others      pass    size, placement, structure, grid, crossings, equiv,
                    macros, lvs (1,092 s), exceptions, sdc and constrained
power, ir   pass    115.0 mW on the OCB workload at typical, static IR drop
                    0.69% (8.3 mV)
=========== ======= ===============================================================

The project's checks on run 024a's GDS pass: check-layout (hold buffers
1.42%, utilization 55.9% outline and 64.2% final, 16 chains of 570 to 571,
89.3% of flip-flops gated), check-scan-enable, structure and the scan shift
simulation of all 16 chains.

Test timing
===========

make test-timing's reports on run 024a (views SPEF at each corner), in ns
from the rising edge of scan_clk at the pin. Group clock arrivals, mean:

===== ======= =======
Group slow    fast
===== ======= =======
0     5.812   2.321
1     9.875   4.046
2     15.680  12.261
3     19.751  13.945
===== ======= =======

Least waits round scan_en, the longer of the two corners (slow sets each):
scan_en rise to the first scan_clk rise 6.953, last scan_clk fall to the
scan_en fall 6.968, last capture edge to the scan_en rise 1.805, scan_en
fall to the first capture edge 8.285. scan_en reaches the SCE pins 2.99 to
9.05 ns after the pin at slow, and the test clock multiplexer selects 4.66
to 7.78 ns.

clk and lite_clk transfers, with the hold uncertainty between the two
clocks taken out (allowed skew of the lite_clk pin against clk):

======= ============ ============ ===================================
Corner  lite_clk     lite_clk     Limit
        later        earlier
======= ============ ============ ===================================
slow    1.196        -0.818       clk to lite_clk setup -0.818 ns at
                                  u_register_file.control[2], not
                                  yet repaired
fast    0.543        0.548        hold of both directions
======= ============ ============ ===================================

The shift simulation with each corner's delays (scan_shift_sim --corner),
driven and strobed at the tester times for both corners, passes 12 of 16
chains at slow and at fast. Chains 1, 9, 14 and 15 lose bits in the flush
and load, since the route stage leaves shift hold misses on them (sign-off
report: chain 15 -0.594 ns at slow and -0.438 ns at fast, chain 1 -0.214
and -0.218 ns, chain 9 -0.082 and -0.074 ns), so static timing and the
simulation agree. The simulation without delays passes all 16. With group
3 strobed at 19.0 ns instead, before the next rising edge of scan_clk as
the scan description used to say, chains 12 and 13 fail their flush and
unload at slow as well (they pass at the reported 28.3 ns), so the check
fails on that input.

Run 024a recorded sign-off
==========================

The whole sign-off command with --record on the same GDS (signoff run
signoff/coorg_aead.toml --record -j 4, 112 minutes, drc 100 minutes of it),
in a clone at commit 6d73795, whose RTL, bench and constraints are those of
the subset above. Verdict SIGNOFF FAIL: 23 checks pass, slack, clocks,
electrical and mutants are open under their pending rows with the figures
of the subset, and two fail:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
drc         fail    3 of 6 items pass: 8 M5.b (Metal5 space 0.21 um), 16 TV1.a
                    and 16 TV1.b (TopVia1 width and space) markers, all at x =
                    1247 um
antenna     fail    no net over the ratio; the item fails because the pending
                    row still listed antenna, which has been taken out
bench       pass    17 of 17 items, 12 runs
coverage    pass    3 of 3 items
mutants     open    25 of 30 drawn over all modules, as on the RTL before the
                    repairs
gatesim     pass    24 of 24 items
power       pass    115.0 mW on the OCB workload
=========== ======= ===============================================================

The drc markers stand where TopMetal1 straps cross the edge of an SRAM
column: the floorplan stage's grid puts rail via stacks beside the SRAM
grid's Metal5 stripes, and only the ECO stage takes them out
(flow/coorg_aead/eco/grid_stacks.tcl, which removed 34 stacks in run 024's
ECO stage). A GDS written from the route stage therefore breaks these
rules; run 020's GDS, written after the ECO rounds, passed drc. The
figures went to runs/signoff.csv.

Findings
========

- The repaired RTL lays out like the RTL before it: the route stage's
  figures are those of run 013's release, and the ECO rounds are what
  closes them (run 024's first ECO round read setup -0.50 ns on its global
  routes, from -5.17 ns on the extraction).
- The ORFS antenna loop after detailed routing cleared every antenna net
  here; the closing round's last route has no such loop.
- The route stage's GDS breaks M5.b, TV1.a and TV1.b at the SRAM column
  edge, which the ECO stage's grid script repairs; the grid of the
  floorplan stage should leave those stacks out itself.
- The tester must strobe groups 2 and 3 after the next rising edge of
  scan_clk: their scan_out is valid from 17.9 and 22.5 ns at slow.
