.. ---------------------------------------------------------------------------
.. 017_closing_round.rst: closing ECO round on the driver round
.. ---------------------------------------------------------------------------

=========================================
Run 017: closing ECO round and sign-off
=========================================

make eco-close (flow/coorg_aead/eco_close_drive.tcl, eco_close_test.tcl and
eco_close_route.tcl) on run 016's routed database (5_6_eco_drive), then the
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

The seventh attempt is the fifth without antenna repair, with the database
written right after detailed routing (eco_close_wire.tcl as committed, 12
threads); it was started at the end of the session and had not finished at
the commit that carries this record. The sign-off command has not run on any database of this
round, and the reference sign-off stays run 015.
