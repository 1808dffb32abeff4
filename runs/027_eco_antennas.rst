.. ---------------------------------------------------------------------------
.. 027_eco_antennas.rst: the ECO round's fresh route with antenna repair on its global routes, to GDS
.. ---------------------------------------------------------------------------

=======================================================================
Run 027: the ECO round routed afresh with antennas repaired beforehand
=======================================================================

Issue 33 reported that make signoff at commit c8fa24b fails on items that
the pending list does not cover: routing (Metal2, Metal3 and Metal4
spacing in the router's violations), LVS (14 shorts, among them VDD and
VSS with clock nets of the offset unit of share A), DRC (M2.a, M2.b, M3.b
and two more rules at x 950 to 1,000 um, y 1,130 to 1,165 um) and three
record figures (cell area, excepted endpoints, setup slack), since the
chain of that commit ended with make eco-final, whose route of 1,699
changed nets into the kept routes left 598 violations there (run 026),
and runs/signoff.csv held run 025.

This run lays the repaired RTL of commit 87c8b9b out from synthesis with
the chain of commit c98b343 (make synth floorplan place cts route eco
finish, at the thread counts that the Makefile and config.mk set: 8, and
12 for the ECO round's route), and signs it off with --record.

Changes against run 026 (commits 596c830 and c98b343)
=====================================================

- The ECO round's route session (eco_close_wire.tcl) repairs antennas on
  its fresh global routes before the detailed route (repair_antennas, five
  iterations, 10% ratio margin), as the routing stage does.
- An antenna round on the detailed wires that leaves routing violations
  after a clean route is not kept: the session writes the last clean
  database after each clean route and stops at such a round, and
  eco_fill.tcl fills that database and writes it as the output.
- make eco-final routes every net afresh in the same way, and is taken out
  of the chain of make signoff: it has not been run in that form.

Route stage
===========

Synthesis, floorplan and placement took 11 minutes, the clock tree stage
26 (8 threads). The global route ended without overflow; the detailed
route went 44,040, 19,718, 19,051, 1,094, 183, 27 and 0 violations in
seven passes (the stage took 108 minutes on 8 threads), and check_antennas
read 61 nets, left to the ECO round. On the routed extraction the
functional mode read setup -3.89 ns (TNS -726 ns) and hold -0.27 ns. Each
of these figures equals run 026's, whose route stage ran on 12 threads.

ECO round (make eco)
====================

The session's changes equal run 026's at commit 9527b42: drive 272
drivers (59 sized to 16x, 213 16x buffers, 1 net split), 616 cells sized
up and 281 pin swaps for setup, 301 hold buffers, 2,549 chain links
delayed for shift hold and 136 capture-mode data pins (34 left for lack
of setup slack), 7,523 changed nets, hold buffers 5.01% of cell area.

Its route session (12 threads, 129 minutes: about 85 to the end of the
detailed route, then about 45 for the antenna rounds): global route without overflow (36.5% of the resources used);
antenna repair on the global routes found 324 nets and put in 176 diodes,
then 3 nets and 6 diodes, then none. The detailed route went 43,859,
20,370, 18,046, 992, 115, 12, 2, 2 and 0 violations in nine passes, and
check_antennas read 115 nets (run 026: 301). The three antenna rounds on
the detailed wires each ended clean:

======= ======= ============================================ ============
Round   Diodes  Violations by pass                           Nets left
======= ======= ============================================ ============
1       294     8,253, 883, 672, 24, 4, 4, 0                 12
2       20      958, 106, 90, 6, 0                           2
3       4       95, 5, 9, 0                                  0
======= ======= ============================================ ============

So no round was dropped, and the fallback of eco_fill.tcl was not used.
The round took 147 minutes (an earlier start stopped after 12 minutes
with a Tcl error, since its script changed while it ran, and was started
again).
make finish took 6 minutes.

make check-layout, make check-scan-enable, make views and make test-timing
==========================================================================

- make check-layout: every line PASS; hold buffers and delay cells 5.00%
  of cell area (4,169 cells), final utilization 66.1%, 16 chains of 570
  to 571 flops, register clock slew at slow 0.695 ns (1.175 ns at the
  group 1 test clock multiplexer's inverter input).
- make check-scan-enable: PASS, 9,289 SCE pins on scan_en_q.
- make views: clk to m_axis_tvalid 5.430 ns at slow, 2.279 ns at fast.
- make test-timing: allowed skew between the clk and lite_clk pins at
  slow 0.703 ns with lite_clk later, and a setup miss of 0.185 ns with
  lite_clk earlier; at fast 0.426 ns later and 0.694 ns earlier (the
  integration notes ask for 0.45 ns either way). Least scan_en waits over
  both corners: scan_en rise to the first scan_clk rise 5.568 ns, last
  scan_clk fall to the scan_en fall 6.225 ns, last capture edge to the
  scan_en rise 1.863 ns, scan_en fall to the first capture edge 7.679 ns.
  Tester times, ns from the scan_clk rise of the sampling or launching
  cycle:

  ===== =========== ============ ======= ============ ============= =======
  Group Drive after Drive before Drive   Strobe after Strobe before Strobe
  ===== =========== ============ ======= ============ ============= =======
  0     -14.728     1.096        -6.816  9.556        22.383        15.970
  1     -10.277     2.834        -3.721  11.546       24.141        17.843
  2     -5.165      10.929       2.882   17.031       32.250        24.640
  3     -0.945      12.520       5.787   21.186       33.587        27.387
  ===== =========== ============ ======= ============ ============= =======

  The shift simulation with the layout's delays passed 12 of 16 chains at
  slow (chains 0, 4, 10 and 15 lose bits in flush, load and unload) and
  13 of 16 at fast (chains 4, 10 and 15). The scan description 1.2 and
  1.3, interface 10 and integration notes 2 still give run 025's figures.

Sign-off with --record
======================

signoff run signoff/coorg_aead.toml --record -j 11 on the GDS of make
finish (about 90 minutes, 75 of them in drc): SIGNOFF FAIL, 24 checks
pass; failed: antenna; open: mutants, slack, clocks, electrical. The
antenna check failed only on its pending row, since no net is over the
ratio; the row has been removed. routing, drc (3 of 3 items, no marker;
density not checked by the command), lvs (11 of 11) and the record's
figures pass or are written, so the items of issue 33 are closed on this
layout.

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func and capture slow -3.549 ns (1,088 func
                    endpoints, TNS -479.9 ns), operand_a[6] of the sequencer
                    control into u_offset_a/call_in[1]; recovery func slow
                    -0.176 ns (25 endpoints); hold func -0.513 ns at slow
                    (237), -0.274 ns at typical, -0.213 ns at fast (285);
                    capture hold -0.389 ns at slow, -0.141 ns at fast (100);
                    shift hold -0.177 ns at slow (5 chain links), -0.253 ns
                    at fast (28)
electrical  open    66 slew and 51 capacitance misses at slow, worst slew
                    4.464 ns at u_offset_a/_10689_/A, worst load 504.8 fF on
                    u_state_a result[44]; SRAM pin slew 0.725 ns at typical
clocks      open    port skew 0.757 ns at slow in func (43 of 343 port
                    registers, latest u_key_store.offered_slot[2]); clock
                    slew 653 ps at typical at 219 register clock pins
mutants     open    25 of 30 caught (83%, bar 85%); control 17 of 20 passes
antenna     pass    no net over the ratio (failed only on the stale row;
                    signoff run --only antenna,mutants after the row's
                    removal: PASS)
routing     pass    6 of 6
drc         pass    3 of 3, no marker
lvs         pass    11 of 11
=========== ======= ===============================================================

Outcome
=======

Run 027 is the delivered block. The changes of commit 596c830 closed the
routing, DRC and LVS failures of issue 33 and the antenna check (115 nets
after the fresh detailed route, none after three clean rounds, against
run 025's 3 nets and run 026's 182 routing violations), and the record
now holds this layout. Against run 025, setup improved from -6.163 to
-3.549 ns and the slew and capacitance misses from 135 and 92 to 66 and
51; functional hold at slow (-0.139 to -0.513 ns), capture hold and port
skew (0.575 to 0.757 ns) are worse. What stays open is the ECO round's
blind spot: the fresh route lengthens nets after the drive step has read
the route stage's extraction, and the clock root buffers shorten branches
that balance.tcl delayed. make eco-final, which reads the fresh route's
extraction and now routes afresh too, has not been run.
