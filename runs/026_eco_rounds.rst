.. ---------------------------------------------------------------------------
.. 026_eco_rounds.rst: the repaired RTL laid out again, ECO round routed afresh and a last incremental round
.. ---------------------------------------------------------------------------

=====================================================================
Run 026: the repaired RTL laid out again with the reworked ECO rounds
=====================================================================

The repaired RTL of commit 87c8b9b laid out from synthesis on 12 threads
with the flow of commits ec03f15 to 8f88263: the route stage, the ECO round
(make eco) with its fresh route, a last ECO round into the kept routes
(make eco-final) and the final stage. Each stage was timed at the slow
corner on the extraction with the sign-off command's capacitance scale.

Route stage
===========

Synthesis, floorplan and placement took 7 minutes, the clock tree stage 14
(hold buffers 1.24% of cell area after the capture and shift hold passes).
The first global route of the previous session, before commit ec03f15,
had overflowed 4 gcells at x = 461 um over the offset unit of share A; with
the Metal3 and Metal5 adjustments of ec03f15 (0.20 and 0.10) the global
route ended without overflow in 11 minutes, its repair at setup -0.849 ns
(TNS -202.8 ns) on global-route parasitics. The detailed route went
44,040, 19,718, 19,051, 1,094, 183, 27 and 0 violations in seven passes
(30 minutes); check_antennas then read 61 nets, left to the ECO round.

On the routed extraction the functional mode read setup -3.89 ns (TNS
-726 ns) and hold -0.27 ns. The worst paths all ended in the offset unit
of share A, through drivers on long routed nets (a flip-flop output on
505 fF, an sg13g2_buf_1 on 503 fF) and with the launch clock 1.5 ns after
the capture clock: the unit's input clock gate (sg13g2_slgcp_1) drove its
branch root 1.05 ns through 216 fF, and group 3's test clock multiplexer
(its sg13g2_inv_1 output) 1.25 ns through 269 fF, both inside the slew
limit.

ECO round (make eco)
====================

Three attempts on the same route stage database:

1. Commit ec03f15 (previous session): the drive step found only 67
   drivers, since it looked drivers up by module-level net names that the
   kept modules' netlist does not share with the flat database, and the
   round's tree-buffer moves (clock_sides.tcl) moved and twinned tree
   buffers. Routed afresh and taken to GDS, the sign-off subset read setup
   -5.517 ns at slow (706 endpoints), hold -1.132 ns at slow, 104 slew and
   109 capacitance misses, port skew 0.796 ns and clock slew 637 ps; the
   offset unit's input gate drove its branch root through 439 fF, 1.38 ns
   late. Not kept.
2. Commit 2298161: drivers found on the flat nets (204: 59 sized to 16x,
   145 16x buffers, 1 net split), clock-gate outputs over a limit
   included, tree-buffer moves taken out. The session read setup -1.725 ns
   on the extraction after its repairs. Stopped before its detailed route
   for the next change.
3. Commit 9527b42 (this run): clock gates and test clock multiplexer
   outputs whose farthest load lies over 80 um away also take a 16x buffer
   at the pin (68, up to 1,225 um; the four multiplexers' nets refused a
   buffer after the driver, RSZ-3003, and took it at their one leaf load).
   Drive: 272 drivers (59 sized, 213 16x buffers, 1 split). Setup repair by
   sizing and pin swaps: 616 cells sized up, 281 pin swaps, setup -1.636 ns
   on the session's timing; hold repair 301 buffers; 2,549 chain links
   delayed for shift hold (under 0.12 ns) and 136 capture-mode data pins
   (34 left for lack of setup slack); 7,523 nets changed; hold buffers
   5.01% of cell area. The session's own timing of its new nets has no
   wire, so its figures are estimates.

The fresh route of every signal net (eco_close_wire.tcl): global route
without overflow; detailed route 42,903, 19,615, 17,752, 1,059, 75 and 0
violations in six passes (about 20 minutes). check_antennas then read 301
nets. Each of the three antenna rounds ended at its limit of eight passes
with violations left: 68 (then 34 antenna nets), 130 (6 nets) and 182
(1 net), every one of them at the top right corner of the key store SRAM
u_rk_b0, x 826 to 983 um and y 448 to 488 um, where its data-in pins meet
the nets that turn round the macro. The round took about 93 minutes.

On the GDS of that route (make finish), the sign-off subset (slack,
clocks, electrical, antenna; signoff run --only, in a clone at 9527b42):

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func and capture slow -4.885 ns (1,062 endpoints,
                    TNS -465.3 ns), operand_a[6] of the sequencer control to
                    u_offset_a/call_in[0] through an sg13g2_nand3_1
                    (u_offset_a/_10705_) on 428 fF, 4.34 ns; hold func -0.486
                    ns at slow, -0.164 ns at fast (u_ofs_a0 check_qq to
                    bist_fail); capture hold -0.428 ns at slow (76
                    endpoints); shift hold -0.135 ns at slow (6 chain
                    links), -0.230 ns at fast (28)
electrical  open    42 slew and 54 capacitance misses at slow
clocks      open    port skew 0.787 ns at slow (43 of 343 port registers);
                    clock slew 681 ps at typical at 224 register clock pins
antenna     open    1 net (net23221 on Metal4, ratio 374)
=========== ======= ===============================================================

The clock root buffers worked: the multiplexer outputs and the offset
unit's gates now drive their branches in 0.2 to 0.4 ns. The worst setup
path, though, runs through nets that the fresh route made far longer than
the route stage had: u_offset_a/_10705_ drove 245 um to one load, with no
slew or capacitance miss on the route stage's extraction, and 428 fF
after the fresh route. The drive step can only read the routes it is given.

Corner route (make eco-spot, trial)
===================================

The 50 nets of the 182 violations had their wires taken out and were
routed again with the global-route capacity within 20 um of the
violations lowered by 0.6: 1,182, 170, 145, 93 and 62 violations in five
passes of about seven minutes. Stopped, and its work taken into the last
round.

Last ECO round (make eco-final)
===============================

On the fresh route's extraction (the session read the same setup -4.88
ns and hold -0.49 ns as the sign-off subset): the port-register step took
out 4 balancing delay cells ahead of early clock gates; drive 72 drivers
(25 sized, 47 16x buffers, 5 nets split); no setup sizing; hold repair
580 buffers; 73 chain links under 0.05 ns of shift hold and 130 capture-mode
data pins delayed (54 left for lack of setup slack); 1,699 changed nets and
the corner's 50 nets routed into the kept routes (12 threads).

The detailed route into the kept routes went 16,385, 3,522, 3,043, 1,197,
996, 716, 694, 683, 656, 618, 371, 335 and 261 violations in 13 passes of
about 5 to 8 minutes: the SRAM corner cleared, and 253 of the 261 lay in
one 100 um square over the offset unit of share A (x 900 to 1,000 um, y
1,100 to 1,200 um), where the round's hold buffers and delay cells went.
check_antennas then found nets over the ratio, repair_antennas put in
diodes, and its route went 3,256, 996, 958, 651, 599, 599 and 598 in
seven passes; 2 antenna nets were left. The round took 101 minutes and
make finish 4 more, so the database holds 598 routing violations and its
GDS is not handed off. Neither the sign-off command nor make views or make
test-timing was run on it: the session's time went to the routes.

Outcome
=======

Run 026 gives no layout to hand off. The delivered block stays run 025
(commit af2d81c). What the run showed:

- The fresh route of the ECO round lengthens nets that the route stage's
  extraction read as short, so a drive step before it cannot see them; a
  drive step after it needs a route of its changes into the kept routes.
- Routes into the kept routes converge on a few dozen changed nets, as at
  the SRAM corner, and do not on about 1,700 in the congested offset unit
  of share A, as on run 025's first attempts.
- Strong drivers at the clock gates and test clock multiplexers took the
  branch roots from 1.0 to 1.3 ns down to 0.2 to 0.4 ns, which the
  balancing delays ahead of the gates, set for the slow roots, do not
  match: port skew 0.787 ns and functional hold -0.486 ns at slow on the
  fresh route's GDS.
