.. ---------------------------------------------------------------------------
.. 016_drive_trial.rst: driver sizing round, trial
.. ---------------------------------------------------------------------------

===================================
Run 016: driver sizing round, trial
===================================

make eco-drive (flow/coorg_aead/eco_drive.tcl) on run 014's routed database,
in a clone of its own, then the final stage and the sign-off command's
antenna, routing, slack, clocks and electrical checks with the constraints
of run 015. Not part of the signed flow.

The round read the extracted loads at slow and found 79 drivers over a slew
or capacitance limit: 74 buffers and inverters took the 16x size, 5 other
drivers got a 16x buffer, and 5 nets over 550 fF were split. Setup repair by
sizing and swaps followed, then hold repair; 318 nets were routed again.

Detailed routing first stopped on 80 nets whose wires, written by the first
round's router, it could not read back (DRT-1010, a non-orthogonal segment
on a pin's jog). eco_route.tcl takes their wires out and routes them again;
the router then reworked the whole die (42,263 violations after the first
pass, none before the antenna rounds), and three antenna rounds left 2 pin
violations.
Detailed routing with antenna repair took about 2 hours 20 minutes beside
the sign-off runs.

======================= ================== ==================
Figure                  Run 015            Run 016 (trial)
======================= ================== ==================
setup, func slow        -3.098 ns, 1,311   -2.768 ns, 261
                        endpoints          endpoints, TNS
                                           -67.1 ns
setup, capture slow     -2.773 ns, 946     -0.839 ns, 185
hold, func slow         met                -0.209 ns, 54
hold, func fast         -0.007 ns, 3       -0.053 ns, 24
hold, shift slow        -0.567 ns, 54      -0.549 ns, 75
slew misses, slow       179                75
capacitance misses      125                91
antenna                 pass               1 net, ratio 201.8 (limit 200)
======================= ================== ==================

The worst setup path still runs from key_read to the round-key SRAM's
address. The sizing raised hold misses at slow, which the in-session repair did not see
because the resized nets kept their old parasitics. The round stays a trial:
the next one needs its timing read from parasitics of the changed nets
(global-route estimates or a second extraction) before hold repair, and the
chain links from SRAM capture registers in its shift analysis.

Clock round
===========

make eco-clock was started on this round's database. Its shift analysis
listed 290 chain links under 0.05 ns of hold (worst -0.80 ns). The session
then found no register clock pin over 0.22 ns at slow, although the sign-off
command counts 160 over 150 ps at typical, so its detection of slow clock
edges does not work as written; and it stopped at all_fanout, which this
OpenSTA does not provide. The clock round is not evaluated.
