.. ---------------------------------------------------------------------------
.. test.rst: scan and memory BIST description for product test
.. ---------------------------------------------------------------------------

=====================================
coorg_aead scan and BIST description
=====================================

1. Scan
=======

1.1 Structure
-------------

Every flip-flop of the block is a mux-scan flip-flop (sg13g2_sdfrbpq_1). All
but the test-entry register of the test controller, whose scan input is its
own output, form 16 chains between scan_in[c] and scan_out[c]. Chain c belongs to shift group c/4. Each
group holds a quarter of the flip-flops, and each chain holds flip-flops of
one share domain or of the control logic only. The chain lengths and their
first and last flip-flops are written by the stitch script into the chain
report of the layout run.

scan_out[c] is the AND of scan_mode and the last flip-flop of chain c, so it is
low outside test mode. The scan enable inside the block is scan_en AND
scan_mode AND the end of the test-entry clear.

1.2 Shift clocks
----------------

In shift mode only scan_clk runs, at up to 50 MHz. The four groups take the
edges listed in the table, so that no more than a quarter of the flip-flops
switch on any one edge.

====== ================================ ====================================
Group  Clock in shift                   Rising edge in the 20 ns period
====== ================================ ====================================
0      scan_clk                         0 ns
1      scan_clk through the delay line  about 2.6 ns (1.8 fast, 4.3 slow)
2      inverted scan_clk                10 ns
3      inverted delayed scan_clk        about 12.6 ns
====== ================================ ====================================

scan_in[c] is sampled by the first flip-flop of chain c on its group's edge,
and scan_out[c] changes after its group's edge. Each group's flip-flops are
clocked through the group's tree, so the edges reach them 4.472 to 19.082 ns
after the rising edge of scan_clk at the slow corner and 1.939 to 13.812 ns
after it at the fast corner. The scan_out of groups 2 and 3 therefore changes after
the next rising edge of scan_clk, later on a slow part than on a fast one.

The windows at the pins are listed in the table, in ns from the rising edge
of scan_clk. scan_in[c] may change only inside its window, counted from the
rising edge of the cycle in which the new bit is sampled (a negative time
lies in the cycle before). scan_out[c] is valid inside its window, counted
from the rising edge of the cycle that launches the bit. The last two
columns give one drive and one strobe time that suit both corners.

===== ================== ================== ================== ================== ======= ========
Group scan_in change                          scan_out valid                          Tester times
----- ------------------------------------- ------------------------------------- ----------------
\      slow               fast               slow               fast               drive   strobe
===== ================== ================== ================== ================== ======= ========
0     -15.127 to 3.339   -17.876 to 1.135   9.540 to 25.922    3.791 to 22.427    -6.996  15.983
1     -10.690 to 6.982   -16.049 to 2.616   11.838 to 29.685   4.851 to 24.033    -4.037  17.936
2     -5.094 to 12.897   -7.877 to 10.973   16.956 to 35.408   12.830 to 32.243   2.940   24.599
3     -0.904 to 16.683   -6.079 to 12.535   21.261 to 38.562   14.674 to 33.617   5.816   27.439
===== ================== ================== ================== ================== ======= ========

The windows and clock arrivals come from static timing of the delivered
layout, run 028, in shift mode, with the derates and clock uncertainty of
the shift constraints (make test-timing), and the shift simulation of
every chain with the layout's delays at each corner drives and strobes the
pins at the tester times. It passes 12 of 16 chains at slow (chains 2, 4,
5 and 7 lose bits in flush, load and unload) and 11 of 16 at fast (chains
2, 4, 5, 7 and 15): the layout misses shift hold, by up to 0.332 ns at
slow and 0.215 ns at fast, which is open.

1.3 Protocol
------------

A test session runs the steps below.

1. With all clocks stopped (clk and lite_clk high, scan_clk low) and scan_en
   low, raise scan_mode. Every core and register-file flip-flop is cleared,
   which removes every share, and every macro is disabled.
2. Give one pulse of scan_clk with scan_en low. This ends the clear.
3. Hold scan_clk low for at least 10 ns, then raise scan_en with clk and
   lite_clk high. Wait at least 7.0 ns before the first rising edge of
   scan_clk.
4. Shift the load pattern on scan_clk.
5. Hold scan_clk low for at least 10 ns after its last falling edge, stop clk
   and lite_clk low, lower scan_en, wait at least 8.2 ns, and give the
   capture pulses on clk (and lite_clk for the register file). The macros
   stay disabled and their output registers do not capture.
6. Leave clk and lite_clk high, raise scan_en at least 2.0 ns after the last
   capture edge, wait at least 7.0 ns, and shift the response out while the
   next pattern shifts in.
7. To leave test mode, hold scan_en low and both resets low for at least 3
   lite_clk cycles with the clocks running, stop the clocks low, lower
   scan_mode and hold the resets for their minimum lengths. Every key slot is
   then invalid.

The waits cover the delay from the scan_en pin to the scan enable of every
flip-flop and clock gate (2.175 to 9.191 ns at the slow corner) and to the
selects of the test clock multiplexers (3.465 to 8.146 ns), so that no
enable or select changes within a clock pulse or within the hold time of an
edge. make test-timing on run 028 gives the least waits, the longer of the
two corners' figures, which the slow corner sets: 5.904 ns from the scan_en
rise to the first scan_clk rise, 6.401 ns from the last scan_clk fall to
the scan_en fall, 8.178 ns from the scan_en fall to the first capture
edge and 1.923 ns from the last capture edge to the scan_en rise. The
steps round them up.

2. Memory BIST
==============

Memory BIST is run through the register file. Writing 1 to BIST_CONTROL
starts it when the engine is idle. It runs March C- (up w0; up r0,w1;
up r1,w0; down r0,w1; down r1,w0; up r0) with a solid and a checkerboard
background on all twelve macros, one row of two macros at a time, and takes
23,087 clk cycles (169 us at 137 MHz). STATUS bit 3 then reads 1, bit 4 gives
the result, and BIST_RESULT names the failing macros in the order
u_rk_a0, u_rk_a1, u_rk_b0, u_rk_b1, u_ibuf_a, u_ibuf_b, u_obuf_a, u_obuf_b,
u_ofs_a0, u_ofs_a1, u_ofs_b0, u_ofs_b1 (bits 0 to 11).

The BIST writes test patterns over every key slot and both message buffers.
It marks every key slot invalid and empties the buffers before its first
write, so the round keys must be loaded again afterwards.

3. Layout checks
================

The targets that the sign-off command does not measure are checked on the
final layout by scripts/check_layout.tcl (database) and scripts/check_gds.py
(stream file). make check-layout runs both on 6_final.odb, 6_final.spef and
6_final.gds, and make signoff runs it after the floorplan check. Each item
prints one PASS or FAIL line, and an item that cannot run fails.

The items, what each reads and its limit are listed in the table.

============== ======================================== ==========================================
Item           Reads                                    Limit
============== ======================================== ==========================================
HOLD_BUFFERS   hold buffers (hold<N>, delay cells and   under 8% of the standard-cell area, fill
               buffers) from the repair in every mode   excluded
UTILIZATION    standard cells and macros over the core  50% to 62% (56% fixed at RTL freeze)
SCAN_GROUPS    chains traced from scan_in to scan_out,  16 chains, chain c in group c/4, groups
               group clocks at the test clock muxes,    within one flip-flop, lengths within 5%,
               share domains as the stitch script       no chain with share A and share B flops,
               reads them                               no chain ending on a first stage
CLOCK_GATING   clock source of every flip-flop          every register of 8 bits or more with an
                                                        enable in the state slots, lanes, offsets,
                                                        keystream, register file, BIST collars
                                                        and buffer control is behind a clock gate
SUPPLY_TAPS    VDD and VSS block pins                   five TopMetal1 pins per rail, each within
                                                        20 um of its tap point
CLOCK_SLEW     slew at every clock pin, slow corner,    set_max_transition -clock_path of the
               SPEF, func, capture and shift SDCs       SDC, where one is set
NO_TOPMETAL2   every datatype of layer 134 in the       no shape
               flattened top cell, SRAMs included
TOPMETAL1_PINS labelled pins on 126/2 over 126/0, die   five pins per rail, each within 20 um of
               area on 189/4                            its tap point
============== ======================================== ==========================================

The tap points lie at 1/6, 1/2 and 5/6 of the die width on the north edge and
at 1/4 and 3/4 on the south edge. CLOCK_GATING also reports the gated share of
the flip-flops and writes every flip-flop without a gate, by name, to
check_layout.rpt in the run's reports.
