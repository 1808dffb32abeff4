.. ---------------------------------------------------------------------------
.. 025_eco_route.rst: the first ECO round of the repaired RTL, routed afresh
.. ---------------------------------------------------------------------------

=====================================================
Run 025: first ECO round of the repaired RTL, routed
=====================================================

Run 024's route stage (the repaired RTL of commit 87c8b9b, flow inputs of
commit bd3e42b) taken through the first ECO round (make eco) and the final
stage. The later ECO rounds (eco-drive and eco-close, about five hours
with their two full routes) were not run in this session.

ECO round
=========

The ECO session is deterministic on run 024's routed database: each of the
three attempts below read the same figures before its detailed route.

- Grid: 34 rail via stacks beside the SRAM grid's Metal5 stripes taken out
  (204 shapes).
- Functional mode on the routed extraction before the ECO: setup -5.17 ns
  (TNS -337 ns), hold -0.22 ns.
- repair_design, repair_timing (setup, at most 2% buffers) and hold repair;
  641 chain links delayed for shift hold (eco_scan.tcl's list under 0.05
  ns); 2,865 nets to route again.
- After the ECO, on global-route parasitics: setup -0.50 ns (TNS -10.5 ns),
  hold -1.15 ns; hold buffers 2.41% of cell area.

Detailed route
==============

Three attempts, 12 threads:

1. Commit f0f4912 (session of run 024): only the changed nets' wires taken
   out. 22,615 violations after the first pass, 13 after the 16th (about 10
   minutes a pass), then 1 to 3 for over 30 more passes; stopped at the end
   of the session in the 53rd pass, after more than six hours.
2. Commit 790ac80: every signal wire taken out, the guides kept (the
   incremental global route's for the changed nets, the routing stage's for
   the rest): 43,841, 19,751, 17,296, 2,214, 1,059, 574, 395, 316, 274, 257,
   143, 97, 82, 81 and 67 violations after the first 15 passes (about 10
   minutes each), shorts and spacing on Metal2 to Metal5 over the offset
   unit of share A (x 800 to 1,000 um, y 1,000 to 1,600 um); stopped, since
   it would not have ended in the session.
3. Commit af2d81c (this run): the ECO session writes its database with no
   signal wire (6 minutes with the shift-link list), and a session of its
   own routes every signal net globally and in detail afresh with the
   routing stage's resources (eco_close_wire.tcl), then repairs antennas
   and places the fillers (103 minutes). The global route ended without
   overflow after 15 extra iterations (Total row 0 / 0 / 0). The detailed
   route went 41,623, 18,896, 17,407, 1,182, 65 and 0 violations in six
   passes; check_antennas then found 286 nets, repair_antennas put in 734
   diodes and the route took 18,718, 3,604, 2,924, 375, 106 and 0; then 35
   nets, 92 diodes, and 3,538, 547, 410, 22, 7 and 0. Three nets were over
   the ratio after the second and last round. Wire length 6,344,343 um,
   558,852 vias. make finish took 6 minutes.

The fresh route converges as the routing stage's did, in about an hour,
where the route on kept guides did not in two and a half. The attempts
that kept the guides were judged in the session by their violation counts
only; their databases were not written.

Sign-off
========

The whole sign-off command with --record on the final GDS (signoff run
signoff/coorg_aead.toml --record -j 10), in a clone at commit af2d81c whose
build folder is this run's:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func and capture slow -6.163 ns (1,639 endpoints in
                    func, TNS -2,256 ns), operand_a[6] of the sequencer control
                    to u_offset_a/call_in[0]; typical -0.372 ns (4 endpoints);
                    recovery func slow -1.147 ns (2,398 endpoints) from the
                    core reset synchroniser; hold func -0.139 ns at slow,
                    -0.156 ns at typical, -0.158 ns at fast (34 endpoints,
                    u_ofs_a0 read data into u_offset_a/fetch); capture hold
                    -0.080 ns at fast (14 endpoints, key_data_a into the key
                    store word register); shift hold -0.384 ns at slow (105
                    chain links, u_offset_a/sum[45] to fetch[40]); 43 of 57
                    items pass
electrical  open    135 slew and 92 capacitance misses at slow; worst slew
                    5.51 ns at u_offset_a/_10706_/A (limit 2.507 ns), worst
                    load 604 fF on u_offset_a/fanout27220 (sg13g2_buf_1,
                    limit 300 fF); SRAM pin slew at typical up to 1.90 ns
                    (u_ofs_b0 A_ADDR[5], limit 0.476 ns); 9 of 28 items pass
antenna     fail    3 nets over the ratio: net20901 on Metal3 at u_rk_b0
                    A_BIST_ADDR[6] (617), net16164 at u_offset_b/call_in[116]
                    (312), net22177 at u_ibuf_b read_data[1] (214); limit 200
others      pass    lock, design, size, structure, equiv, placement,
                    crossings, grid, bench (17 of 17), parasitics, corners,
                    power, coverage
=========== ======= ===============================================================

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
clocks      open    clock slew 630 ps at typical at 178 register clock pins
                    (limit 150 ps), the worst at u_offset_a/checksum[46]; port
                    skew 0.575 ns at slow in func and capture (limit 0.5 ns),
                    15 of 343 port registers over, the latest
                    u_key_store.word_slot[1]
drc         fail    no marker, 3 of 4 items pass; the item fails only because
                    the pending row still listed drc (row removed)
mutants     open    25 of 30, the survivors of run 024a
others      pass    rtl, routing, macros, gatesim (24 of 24), ir (0.69%), lvs,
                    exceptions, sdc, constrained, goals
=========== ======= ===============================================================

Verdict SIGNOFF FAIL: 23 checks pass; antenna and drc fail; slack, clocks,
electrical and mutants are open. 74 minutes on 10 cores. The figures
went to runs/signoff.csv (setup -6.163 ns, hold -0.384 ns, 115.2 mW, cell
area 1,317,260 um2, wire length 6,344,340 um).

The project's checks on the same GDS: check-layout passes (hold buffers
2.40% of cell area, utilization 55.9% outline and 64.8% final, 16 chains
of 570 to 571, 89.3% of flip-flops gated), as do check-scan-enable (9,289
SCE pins on scan_en_q), structure and the hand-off views (clk to
m_axis_tvalid 5.921 ns at slow, 2.404 ns at fast).

Test timing
===========

make test-timing's reports on run 025 (views SPEF at each corner), in ns
from the rising edge of scan_clk at the pin. Group clock arrivals:

===== ================ ================
Group slow, mean       fast, mean
===== ================ ================
0     5.746            2.296
1     9.949            4.066
2     15.600           12.228
3     19.667           13.912
===== ================ ================

Tester times for both corners: drive -6.205, -3.243, 3.563 and 6.594 ns,
strobe 16.004, 18.494, 25.160 and 28.202 ns for groups 0 to 3. Least waits
round scan_en, the longer of the two corners: scan_en rise to the first
scan_clk rise 6.931, last scan_clk fall to the scan_en fall 6.486, last
capture edge to the scan_en rise 1.418, scan_en fall to the first capture
edge 7.466. scan_en reaches the SCE pins 2.94 to 10.45 ns after the pin at
slow, and the test clock multiplexer selects 4.65 to 7.43 ns.

clk and lite_clk transfers, allowed skew of the lite_clk pin against clk
with the hold uncertainty between the two clocks taken out: at slow 1.181
ns later and -0.172 ns earlier (clk to lite_clk setup -0.172 ns at
u_register_file.control[1]); at fast 0.520 ns later and 0.542 ns earlier.

The shift simulation with the layout's delays (scan_shift_sim --corner),
driven and strobed at those tester times, passes 11 of 16 chains at slow:
chains 0, 1, 8, 10 and 15 lose bits in flush, load and unload, where the
sign-off command reads shift hold misses. At fast it passes 14 of
16 (chains 0 and 15 fail).

Worst paths
===========

From the sign-off command's func reports at slow (fanout, capacitance in
fF, slew and delay in ns). The setup path, 17.49 ns arrival against about
11.3 ns required:

::

    8  603.8092  3.1142  2.0436   8.4429 v u_offset_a/fanout27220/X (sg13g2_buf_1)
    1  405.2054  5.4634  4.2290  15.2430 v u_offset_a/_10705_/Y (sg13g2_nand3_1)

The recovery path through the reset tree, 12.32 ns arrival against 11.18
ns required:

::

    8  348.6271  2.1960  1.6075   8.7524 ^ fanout27174/X (sg13g2_buf_1)

Both weak drivers are fanout buffers that the ECO session's repair_design
added (the fanout* names), and the nand3_1 drives a net that the session
timed on no wire. The ECO session times every new or changed net with no
wire (EST-0027), so it sized these drivers for pin loads alone; the fresh
route then gave them 350 to 600 fF. That is the job of the second round
(make eco-drive, drivers sized to their extracted loads), which this run
did not reach.

Of the 92 capacitance misses at slow, 62 are flip-flop outputs, 20 buffer
outputs (9 of them the ECO session's fanout buffers) and 4 gate outputs,
from the sign-off command's max_capacitance report; the drive round sizes
all of these on extracted loads.

Findings
========

- Routing the ECO's database afresh (global and detailed) converges in
  about an hour; the detailed route of kept wires or kept guides did not
  converge in two and a half to six hours on this block.
- The first ECO round alone does not close anything: its repairs are sized
  on no-wire estimates for the nets they create, and the extracted layout
  reads setup -6.163 ns, about as the route stage's -6.355 ns. The drive
  round (eco-drive) and the closing round (eco-close) are needed; each has a
  detailed route of its own, which on this block needs the same change
  (a fresh route, not the route of changed nets) to end in a session.
- Two antenna rounds after the fresh route left 3 nets (286, then 35, then
  3); the routing stage's ORFS loop of four rounds left none.
- The drc markers of run 024a (rail via stacks beside the SRAM stripes)
  are taken out by the ECO session's grid script (34 stacks); run 025's
  GDS has no drc marker.
- Port skew, which passed on run 024a's route stage, fails after the first
  ECO round (0.575 ns at slow): the closing round's step that brings the
  port registers' clock arrivals into the window was not run.
