.. ---------------------------------------------------------------------------
.. 023_shift_margin.rst: shift-mode delays at the functional margin
.. ---------------------------------------------------------------------------

===================================================
Run 023: shift-mode delays at the functional margin
===================================================

The last two sessions of the closing round at commit 6509045 on run 017's
wired database (as in runs 020 to 022), the final stage, the project's
checks and a subset of the sign-off command (slack, electrical, antenna
and routing; clocks in a run of its own) without --record, in a clone.

Changes
=======

Over run 022:

- Chain links take shift-mode delay cells under the functional hold margin
  (0.06 ns), not 0.15 ns.
- The drive repair's slew and capacitance margins are 30% (were 20%).

The closing round
=================

As runs 021 and 022 up to the global route (219 nets timed by their new
global routes; 46 tree buffers moved, 54 twinned, 2 left). The drive
repair at 30% resized 79 cells and added 57 buffers; after the setup repair
the session read setup -0.26 ns (runs 021 and 022: +0.11 ns, on smaller
drive margins). The functional hold delays took all 59 endpoints under the
margin (hold +0.04 ns). The shift-mode session listed 333 chain links;
they took 336 delay cells, legalised with 6,906 um of displacement (110 um
at most; run 021: 45,669 and 200). After them the functional mode read
hold -0.24 ns again, and the second pass delayed 8 of 9 endpoints. 164
diodes; hold buffers 4.08% of cell area. Detailed route: 43,656 violations
after the first pass, 0 after the eighth; wire length 6,358,702 um (run
020: 6,345,863); check_antennas after the route: 58 nets.

Sign-off subset
===============

Run 020's recorded figures in brackets:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func and capture slow -1.307 ns (115 and 65
                    endpoints, TNS -29.1 ns in func) [-1.186, 62, -16.88]: a
                    nand2_2 of the offset unit of share A on 468 fF (1.70 ns)
                    into its memory write data; hold func passes at slow and
                    typical, -0.043 ns at fast (7 endpoints, key store words
                    into u_rk_a0's data pins) [-0.722, -0.381, -0.122]; capture
                    hold passes [-0.0015]; shift hold -0.308 ns at slow (9
                    chain links in the offset unit of share A), -0.229 ns at
                    fast (37) [-1.412]
electrical  open    13 slew and 9 capacitance misses at slow [26, 16]; worst
                    slew 3.14 ns (limit 2.507), worst load 490 fF on a flop of
                    u_ibuf_a (limit 300); 16 of 28 items pass [10]
clocks      open    clock slew 563 ps at typical at 8 register clock pins [663,
                    8], the worst at the offset unit of share A's checksum
                    registers again; port skew passes
antenna     open    58 nets over the ratio [35]
routing     pass    0 violations, opens and shorts
=========== ======= ===============================================================

The project's checks on the same GDS: check-layout (hold buffers 4.08%,
utilization 66.9%, cells 1,387,601 um2), structure, check-scan-enable and
the scan shift simulation of all 16 chains pass.

Worst setup path
================

From the sign-off command's func setup report at slow (build/signoff/quick
in the clone; fanout, capacitance in fF, slew and delay in ns), the data
path from the launching register to the last buffer before the endpoint;
required time 11.99 ns, slack -1.307 ns:

::

                       0.1437    0.0023    5.3778 ^ u_block_sequencer.u_control.operand_a[3]$_DFF_PN0_/CLK (sg13g
        2   23.7572    0.1033    0.4731    5.8509 v u_block_sequencer.u_control.operand_a[3]$_DFF_PN0_/Q (sg13g2_
        2  138.3872    0.0662    0.1727    6.0236 v place21591/X (sg13g2_buf_16)
        3  292.5496    0.1091    0.1840    6.2077 v u_block_sequencer.u_offset_a/rebuffer26594/X (sg13g2_buf_16)
        8  326.5444    0.2086    0.3027    6.5103 v fanout30599/X (sg13g2_buf_8)
        6  146.1426    0.1248    0.2813    6.7916 v u_block_sequencer.u_offset_a/place21560/X (sg13g2_buf_8)
        4   44.8196    0.2373    0.3481    7.1398 v u_block_sequencer.u_offset_a/place21554/X (sg13g2_buf_1)
        1   10.0665    0.1144    0.1621    7.3019 ^ u_block_sequencer.u_offset_a/_08509_/Y (sg13g2_nand2_1)
        1   12.0038    0.1384    0.1710    7.4729 v u_block_sequencer.u_offset_a/_08511_/Y (sg13g2_nand2_1)
        1   13.5008    0.3520    0.3014    7.7743 ^ u_block_sequencer.u_offset_a/_08512_/Y (sg13g2_a221oi_1)
        2  468.1887    2.2950    1.6981    9.4723 v u_block_sequencer.u_offset_a/_08522_/Y (sg13g2_nand2_2)
        2   18.8123    0.5632    1.0398   10.5122 ^ u_block_sequencer.u_offset_a/_09579_/Y (sg13g2_inv_1)
        2   14.1071    0.2725    0.4007   10.9129 ^ u_block_sequencer.u_offset_a/_09580_/Y (sg13g2_xnor2_1)
        1    6.9628    0.1645    0.2413   11.1541 ^ u_block_sequencer.u_offset_a/_09581_/Y (sg13g2_xnor2_1)
        1    7.7040    0.1217    0.1535   11.3076 v u_block_sequencer.u_offset_a/_09582_/Y (sg13g2_nand2_1)
        1    5.1627    0.0916    0.1061   11.4137 ^ u_block_sequencer.u_offset_a/_09601_/Y (sg13g2_nand4_1)
        1  113.1011    0.1936    0.2881   11.7018 ^ u_block_sequencer.u_offset_a/place16285/X (sg13g2_buf_4)
        1   18.0445    0.4003    0.2925   11.9943 v u_block_sequencer.u_offset_a/_09603_/Y (sg13g2_nand2_1)
        2    9.8333    0.1494    0.3134   12.3078 v u_block_sequencer.u_offset_a/_09604_/Y (sg13g2_xnor2_1)
        6   54.8485    0.1538    0.2796   12.5874 v place15929/X (sg13g2_buf_2)

Findings
========

- Against run 020, the closing round now closes functional hold at slow
  and typical and capture hold, takes shift hold from -1.41 to -0.31 ns
  and halves the electrical misses; setup is 0.12 ns worse with twice the
  failing endpoints, and 23 more nets break the antenna rule.
- The worst setup paths are still nets that the final route makes longer
  than the repair session's estimate (here a nand2_2 on 468 fF in the
  offset unit of share A); the 30% drive margins left the session reading
  setup -0.26 ns before the route.
- The shift-mode estimate still misses by about 0.3 ns at the offset
  unit's checksum links; the functional hold reading after the shift-mode
  delays again fell to -0.24 ns, and the second pass delayed 8 endpoints.
- The antenna repair on the global routes, at a 30% margin, leaves more
  nets than at 10% did in run 020; the repair belongs on the detailed
  wires, which needs the extraction kept out of the database that the
  antenna session writes (see the antenna row of signoff/pending).
