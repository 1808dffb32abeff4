.. ---------------------------------------------------------------------------
.. 017_closing_round.rst: closing ECO round on the driver round
.. ---------------------------------------------------------------------------

=========================================
Run 017: closing ECO round and sign-off
=========================================

make eco-close (flow/coorg_aead/eco_close_drive.tcl, eco_close_test.tcl,
eco_close_route.tcl, eco_close_wire.tcl and eco_close_final.tcl) on run 016's
routed database (5_6_eco_drive), then the
final stage and the sign-off command, in a clone at the commit named in the
README. The round is now part of the chain: make signoff runs eco, eco-drive,
eco-close and finish.

Causes found on run 016
=======================

- The driver round looked each net up in the database by its timing name,
  which carries no escapes, so every net with an index in its name was
  skipped: the o21ai_1 on 343 fF of the key store's SRAM address
  (u_key_store.macro_address[0], 5.09 ns of slew at slow) and the flip-flop
  outputs over 300 fF among them. The lookup now goes through
  sta::sta_to_db_net.
- The ECO sessions read one extraction at nominal RC for every corner. The
  sign-off command reads the slow corner at maximum RC and the fast at
  minimum (capacitance 1.12 and 0.88 times nominal). On run 016's database
  the flow's slack with nominal RC was -1.93 ns setup and -0.11 ns hold,
  against sign-off's -2.77 and -0.21; with the scaled copies
  (scripts/spef_drop.py) the flow read -2.77 ns and -0.21 ns, sign-off's
  figures to the digit, with TNS -67.12 ns in both.
- Clock slew over 150 ps at typical: 4 of the 57 drivers were clock gates or
  balancing delay cells; 53 were 16x tree buffers on nets too long for their
  leaf clusters.
- The 24 port_buffers misses were the chain ends: eight scan_in ports met a
  flip-flop's SCD pin and the sixteen scan_out ports the output AND gates.

The round
=========

Session 1 (functional mode, slow, fast and typical corners): a 4x buffer at
each of the 24 scan ports; the drivers of every slew or capacitance miss
(9 buffers and inverters sized to 16x, 39 16x buffers beside other drivers,
11 8x buffers at SRAM input pins behind 16x drivers); a 16x buffer after each
of the 4 gate or delay-cell drivers and a twin on the same input for each of
the 53 tree buffers, which takes the half of the clock pins farther from it;
repair_design and setup repair by sizing. Functional setup went from -2.77 ns
(TNS -67.12 ns) to -0.75 ns (TNS -2.56 ns) in the session.

Session 2 (capture): setup by sizing; 207 endpoints under 0.06 ns of hold
listed. Session 3 (shift): 482 endpoints under 0.06 ns listed (441 chain
links, 41 output ports, which the sign-off command's port budgets hold).

Session 4 (functional mode): 648 test-mode endpoints took delay cells (one to
three dlygate4sd3_1 each, from the worst slack at the fast corner's delay,
each data pin only within its functional setup slack), functional hold repair
(8 buffers), setup repair with buffering capped at 0.5% of the cells
(2 buffers). The session read functional setup +0.11 ns and hold +0.06 ns,
no clock pin over 150 ps at typical, and hold buffers at 3.56% of the cell
area.

Routing
=======

Three attempts, each from the session's own global routes:

1. Only the changed nets (2,459) routed again, the other wires kept: the
   router stopped at each try on wires that earlier rounds wrote at SRAM
   pins and ports (DRT-1010, a non-orthogonal jog), naming 80 nets, then
   67, then more before the attempt was stopped; each of the 174 nets named
   lay on an SRAM pin or a port.
2. The changed nets and all 3,820 nets on SRAM pins and ports routed again:
   the router started, but its first pass left 1,102,113 violations and
   the second 1,085,816 (shorts on Metal3 above all), where the release
   route's first pass left 41,274. Stopped after the second pass.
3. Every signal net routed again on the session's global routes, with the
   database written before detailed routing (5_8_close_placed): 45,518
   violations after the first pass, 1,328 after the fourth, then 586, 547,
   542, 537, 534, 485 and 480 after the eleventh (about 4 to 8 minutes a
   pass), nearly all shorts on Metal4 (434 of 534). The session had global
   routing without the routing stage's layer reservations (route.tcl:
   Metal2 0.3, Metal3 0.25, Metal4 and Metal5 0.15), so its global routes
   loaded Metal4 fully. Stopped.
4. As 3, with the routing stage's reservations set before the session's
   incremental global routing: the first pass left 45,518 violations
   again, to the violation, so the guides were those stored in the
   database, from the routing stage and the earlier rounds. About 3,600
   nets that sessions 1 to 3 changed, with no global router running, had
   stale guides or none. Stopped.
5. A fifth session (eco_close_wire.tcl) on the database written before
   detailed routing: pin access, a fresh global route of every net with
   the routing stage's reservations (30 iterations; 4 overflowing Metal5
   gcells remain, which the first try refused with GRT-0116 and the second
   leaves to the detailed router as the routing stage does), then detailed
   routing: 41,297 violations after the first pass (the release route:
   41,274), 17,524, then 20, 2, 2 and 0 after the eighth. Antenna repair at
   a 10% margin then added 661 diodes, and the detailed route after it
   stopped on the congested guides (DRT-0352) before the session wrote its
   database, so the clean route was lost.
6. As 5, with antenna repair on the global routes before detailed routing,
   as in the routing stage: it found 289 antenna violations, inserted 248
   jumpers on 193 nets and 201 diodes and rerouted 1,110 nets globally;
   the detailed router then refused the guides as congested (DRT-0352)
   before its first pass.

7. The fifth session as in 5, with Metal5's global-route reservation at
   0.10 in place of 0.15: the four overflowing gcells of attempts 5 and 6
   lay over the offset unit of share A at 25 tracks for a capacity of 24,
   and a guide in an overflowing gcell is marked congested, which the
   detailed router refuses after any later global routing (DRT-0352).
   Global routing ended with no overflow. Detailed routing: 42,562
   violations after the first pass, then 18,076, 17,350, 692, 54, 11, 1, 1
   and 0 after the ninth (54 minutes on 12 threads). The database was
   written as 5_9_close_wired with no antenna repair.

After the route
===============

On 5_9_close_wired (routed extraction, slow corner at maximum RC):

- Functional setup -1.74 ns (TNS -141 ns), hold -0.08 ns. The worst path,
  into the call register of the offset unit of share A, runs through a
  buf_1 fanout buffer on 350 fF with 2.2 ns of slew: the hold session's
  repair_design had sized it by placement estimates.
- check_antennas: 261 nets over the ratio (311 pins).
- Port registers of clk: 9 of 356 within 0.1 ns of the 0.5 ns window or
  over it, all behind the key store's word clock gate. In run 016 all 74
  misses were in that group, 0.71 ns late at most; the closing round's
  tree-leaf twins moved it part of the way.

Each detailed route on this database then failed to start from the wires
that the router had written:

8. A session with only the port register change (one balancing delay cell
   out ahead of the word gate) and the merged clock net routed again: the
   router stopped on wires it could not read back, 79, then 70, then 63
   nets, each on an SRAM pin or a port (DRT-1010, a jog read as a diagonal
   segment), each retry naming others. Stopped.
9. The port register change, repair_antennas at a 5% margin (701 diodes)
   and the wires of the 3,774 nets on SRAM pins or ports taken out: the
   router's first pass left 1,141,135 violations, as in attempt 2 with
   older guides. Stopped.

The last session (eco_close_final.tcl) therefore makes every change on
the extraction of the wiring session's routes and then routes every net
once from the stored guides: the port register change, repair_antennas on
the detailed wires (261 nets, 701 diodes), repair_design (98 buffers),
setup repair on the worse half of the failing endpoints (108 buffers, 148
cells sized up) and hold repair (67 buffers). On the extraction, with the
769 changed nets estimated, the session read setup -0.17 ns (one
endpoint) and hold +0.06 ns, and predicted the port registers within
+0.31 ns of the mean at slow, +0.20 ns at fast and +0.22 ns at typical.
It then took every signal wire out (71,814 nets), wrote
5_9_close_repaired.odb and routed: 43,872 violations after the first
pass, then 18,762, 17,504, 806, 18, 7, 7 and 0 (about 60 minutes on 12
threads). check_antennas after the route: 49 nets over the ratio. Hold
buffers 3.61% of the cell area. The final stage then wrote the GDS.

Sign-off
========

The sign-off command on the round's GDS, first the subset slack, clocks,
electrical, antenna and routing (build/signoff/close-quick), at the commit
that carries the round's scripts:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
routing     pass    0 violations, opens and shorts
slack       open    setup func and capture slow -2.488 ns (215 and 194 endpoints,
                    TNS -92.3 ns in func); hold func fast -0.006 ns (1 endpoint);
                    shift hold -0.527 ns at slow (31), -0.451 typical (39),
                    -0.392 fast (60); every other mode and corner passes
clocks      open    port skew passes at every corner (0.419 ns at most, limit
                    0.5); clock slew 728 ps at typical at 85 register clock
                    pins (limit 150)
electrical  open    16 slew and 34 capacitance misses at slow, 3 and 8 at
                    typical, 3 and 2 at fast; port_buffers passes
antenna     fail    49 nets over the ratio, worst 441 (Metal3 into an SRAM data
                    pin)
=========== ======= ===============================================================

The whole run with --record at commit 982fb04 (runs/signoff.csv) gave the
same figures for these five checks and SIGNOFF FAIL: 24 checks pass (lock,
design, size, structure, placement, bench, crossings, coverage, equiv,
grid, parasitics, corners, macros, gatesim, power, ir, routing, exceptions,
sdc, constrained, rtl, lvs, drc with main and extra rules in 4,312 s, and
goals); antenna fails, since it had no pending row at that commit (added
after the run); slack, clocks, electrical and mutants (24 of 30, the same
six survivors) are open. Power 118.6 mW and static drop 0.70% for the OCB
workload; standard cell area 1,369,812 um2, 66.4% of the core with the
macros. The project's checks on the same GDS: check-floorplan, check-layout
(hold buffers 3.61%, utilization, scan groups, gating, taps, layers),
structure, xcheck, check-scan-enable and the scan shift simulation of all
16 chains pass.

Against run 016 (setup -2.768 ns on 261 endpoints and TNS -67.1 ns; 74 port
registers over the skew window; 75 slew and 91 capacitance misses; one
antenna net): port skew and port_buffers are closed, the electrical misses
fell by about two thirds and clock slew by half in pins, but setup and the
antennas are worse.

Causes:

- The repairs were sized on the extraction of the first fresh route, and
  every net was then routed afresh. The worst path (state unit of share A
  to the call register of the offset unit of share A) runs through the
  flip-flop on 271 fF, a buf_1 fanout buffer on 267 fF (1.47 ns) and later
  a buf_2 on 312 fF: buffers that the session's repair_design placed by
  placement estimates, whose nets came out longer in the route. The loads
  of these nets lie far apart: fanout31384 (buf_1) drives the scan input of
  a state register at y = 1,092 um and gates of the offset unit of share A
  at y = 1,073 to 1,406 um; fanout31346 (buf_1, 372 fF) drives registers of
  one bit of the offset unit of share B from x = 1,108 to 1,784 um. A 1x or
  2x buffer chosen on estimates cannot drive such a spread once routed; the
  next repair should leave the 1x and 2x buffers out of repair_design and
  use larger slew and capacitance margins.
- The 49 antenna nets are nets that the final route laid differently from
  the route that repair_antennas saw.
- The worst shift hold miss (sum[38] to checksum[6] of the offset unit of
  share A, -0.527 ns at slow) is a late capture clock: the tree buffer
  clkbuf_5_2_0 of the checksum clock drives 561 fF after the route, and the
  flip-flop's clock pin sees 0.45 ns of wire delay and 0.86 ns of slew. The
  same pin is the worst clock slew pin (728 ps at typical).

The lesson of this run: on this database each repair must be followed by
a route and an extraction before it is judged, and the router must keep
the wires of unchanged nets, which it does not do here (DRT-1010 when it
reads its own wires, 1.1 million violations when the failing nets alone are
taken out). Either the readback is made to work (a route in a scratch
session from the DEF, with the unchanged nets held as special wires, as
'signoff help closing' describes under ECOs), or each repair round costs a full detailed
route of about an hour.

After this run, eco_close_final.tcl leaves the 1x and 2x buffers out of
its drive and setup repairs, takes 20% slew and capacitance margins and
repairs setup on every failing endpoint; run 017's figures come from the
version at commit 982fb04. The new version (run 018) was started on the
same wiring database at the end of the session and had not finished at
the commit that carries this record.
