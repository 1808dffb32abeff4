.. ---------------------------------------------------------------------------
.. 028_eco_final.rst: the last ECO round on run 027's routes, repaired on the fresh global routes, to GDS
.. ---------------------------------------------------------------------------

====================================================================
Run 028: the last ECO round, repaired on its fresh global routes
====================================================================

Run 027, laid out by make signoff's chain at commit c98b343, passed
routing, DRC, LVS and antenna but missed setup by 3.549 ns, with hold,
port skew, slew and capacitance misses past run 020's. Its worst paths ran
through drivers whose nets the ECO round's fresh route had lengthened
after the drive step had read the route stage's extraction (the nand3_1
u_offset_a/_10688_ drove 331 fF at slow, 4.45 ns of slew, to one load
234 um away).

This run goes on from run 027's databases (the ECO round's output,
5_route.odb, at commit c98b343) with the last ECO round of commits e4efd53, e814495 and b2c69a6 (make
eco-final-repair, then make eco-final-wire, whose last antenna round was
run by hand with the Makefile's settings before b2c69a6 put it in the
recipe), then make finish, and signs the GDS off with --record.
make signoff's chain at this commit is synth, floorplan, place, cts,
route, eco, eco-final and finish; the stages up to make eco are those of
run 027, whose files are unchanged in content for them (the two new steps
are switched on only in make eco-final).

Changes against run 027
=======================

- make eco-final is in the chain after make eco, in two parts. The repair
  part (eco-final-repair) reads the fresh route's extraction: the
  port-register step, drive, setup sizing and pin swaps, hold, and delay
  cells at the chain links and capture-mode hold misses under 0.05 ns.
- Its port-register step (ECO_SKEW_SWAP in port_skew.tcl) also finds the
  balancing delay cells inside the kept modules, whose names carry the
  module path, and swaps each chosen cell to a 2x buffer in place.
- The wire part (eco-final-wire, ECO_GRT_REPAIR in eco_close_wire.tcl)
  repairs drive (slew and capacitance, 20% margins), setup (0.2 ns
  margin, no buffer removal) and functional hold (0.05 ns) on the fresh
  global routes, in two passes of setup and hold repair each followed by
  legalisation and the incremental global route, before the antenna
  repair on the global routes and the detailed route.

A trial of the wire part's repair (one pass, 4 threads, on run 027's ECO
database in a scratch build, stopped before detailed routing) read setup
-3.322 ns on the global routes before it, against the -3.549 ns that
sign-off read on run 027's detailed wires, so the global routes predict
the lengthened nets; after it, -0.059 ns and hold +0.020 ns.

Repair part (make eco-final-repair)
===================================

On the fresh route's extraction the session read setup -3.55 ns (TNS
-481.8 ns) and hold -0.51 ns, as sign-off had on run 027 (-3.549 and
-0.513 ns). The shift list held 74 chain links under 0.05 ns (worst
-0.38 ns), the capture list 185 data pins (worst -0.39 ns).

- Port registers: 359 of clk, 119 within 0.1 ns of the limit or over it;
  7 balancing delay cells swapped to sg13g2_buf_2, two of them inside
  the kept modules (u_offset_b's tail gate, predicted from 0.669 to 0.200
  ns over the mean at slow; share B's stage 4 gate of lane 0, from 0.708
  to -0.164 ns, two cells). The late port registers behind no clock gate
  were left.
- Drive: 68 drivers over a limit (23 sized to 16x, 45 16x buffers, 4 nets
  split).
- Setup sizing: 476 cells sized up, 533 pin swaps; hold: 500 buffers.
- 74 chain links delayed; 135 capture-mode data pins delayed, 50 left for
  lack of setup slack (the floor is 1.5 ns at slow).
- 2,455 changed nets; hold buffers and delay cells 5.64% of cell area.

Wire part (make eco-final-wire)
===============================

12 threads. The first start's single repair pass was stopped before its
detailed route (global routes after it: setup -0.722 ns, hold -0.157 ns,
legalisation having moved cells up to 81 um); the run went on with the
two-pass session of commit e814495 on the same input.

- Global route without overflow. On the global routes before repair:
  setup -2.092 ns (TNS -143.6 ns), hold -0.551 ns.
- Drive: 215 buffers in 184 nets (108 slew, 25 fanout, 29 capacitance
  violations found); then setup -2.488 ns.
- Pass 1: 340 buffers, 148 cells sized up, 165 pin swaps, 44 hold
  buffers; after legalisation setup -0.722 ns, hold -0.157 ns. Pass 2: 54
  buffers, 39 sized, 5 hold buffers, at most 25.8 um of displacement;
  setup -0.563 ns (TNS -5.1 ns), hold +0.050 ns. The worst endpoint,
  u_offset_a/memory_write_data[8], stayed unrepaired in both passes.
  Hold buffers and delay cells 6.02% of cell area.
- Antenna repair on the global routes: 289 nets, 263 jumpers on 213 nets,
  then 9 nets and 8 jumpers, then none.
- Detailed route: 44,886, 20,895, 19,226, 1,210, 146, 8, 5, 1, 1 and 0
  violations; check_antennas 108 nets. Antenna rounds 1 to 3 each ended
  clean (round 1: 8,541, 1,003, 787, 62, 5, 5, then 0), leaving 3 and
  then 1 net over the ratio.
- Last antenna round (eco_antenna_last.tcl on the last clean database):
  one diode, 40 then 0 violations, no net over the ratio.
- make finish.

The whole round took from 04:40 to 08:45 of the session, including the
stopped start; the wire part's kept session took about 2.5 hours.

make check-layout, make check-scan-enable, make views and make test-timing
==========================================================================

- make check-layout: every line PASS; hold buffers and delay cells 6.02%
  of cell area (5,148 cells), final utilization 67.1%, 16 chains of 570
  to 571 flops, register clock slew at slow 1.180 ns.
- make check-scan-enable: PASS.
- make views: clk to m_axis_tvalid 5.431 ns at slow, 2.283 ns at fast.
- make test-timing: allowed skew between the clk and lite_clk pins at
  slow 0.646 ns with lite_clk later, and a setup miss of 0.330 ns with
  lite_clk earlier (u_register_file.control[2]); at fast 0.522 ns later
  and 0.690 ns earlier. Least scan_en waits over both corners: scan_en
  rise to the first scan_clk rise 5.904 ns, last scan_clk fall to the
  scan_en fall 6.401 ns, last capture edge to the scan_en rise 1.923 ns,
  scan_en fall to the first capture edge 8.178 ns. Tester times for both
  corners, ns from the scan_clk rise of the sampling or launching cycle:

  ===== =========== ============ ======= ============ ============= =======
  Group Drive after Drive before Drive   Strobe after Strobe before Strobe
  ===== =========== ============ ======= ============ ============= =======
  0     -15.127     1.135        -6.996  9.540        22.427        15.983
  1     -10.690     2.616        -4.037  11.838       24.033        17.936
  2     -5.094      10.973       2.940   16.956       32.243        24.599
  3     -0.904      12.535       5.816   21.261       33.617        27.439
  ===== =========== ============ ======= ============ ============= =======

  The shift simulation with the layout's delays passed 12 of 16 chains at
  slow (chains 2, 4, 5 and 7 lose bits in flush, load and unload) and 11
  of 16 at fast (chains 2, 4, 5, 7 and 15); make test-timing fails on it.

Sign-off with --record
======================

signoff run signoff/coorg_aead.toml --record -j 11 on the GDS of make
finish (about two hours beside the checks above): SIGNOFF OPEN, 25 checks
pass, routing, drc, lvs, antenna and gatesim among them; open: mutants,
slack, clocks, electrical. runs/signoff.csv holds its figures. The pending
rows of slack, electrical and clocks were brought to run 028 after it.

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func slow -1.789 ns (755 endpoints, TNS -259.8 ns),
                    u_ofs_a0 read_data[23] into u_offset_a/memory_write_data[8];
                    capture setup slow -1.605 ns; shift hold -0.332 ns at slow
                    (8 links), -0.246 ns at typical, -0.215 ns at fast (26);
                    functional and capture hold and recovery pass
electrical  open    11 slew and 32 capacitance misses at slow, worst slew
                    2.995 ns, worst load 466.7 fF (u_offset_a/place20608/X);
                    SRAM clock pin slew 0.504 ns at typical
clocks      open    port skew 0.804 ns at slow (11 of 343, latest
                    u_key_store.offered_slot[2], ungated); shift scan_group1
                    port skew 0.671 ns (limit 0.6 ns); clock slew 684.8 ps at
                    typical at 219 pins
mutants     open    25 of 30 caught (83%, bar 85%)
antenna     pass    no net over the ratio
routing     pass
drc         pass    no marker
lvs         pass
=========== ======= ===============================================================

Outcome
=======

Run 028 is the delivered block: against run 027 it closes functional,
capture-mode and recovery timing at every corner, halves the setup miss
(-1.789 against -3.549 ns) and cuts the slew and capacitance misses from 66
and 51 to 11 and 32, with routing, DRC, LVS and antenna clean. It is worse
than run 027 in port skew (0.804 against 0.757 ns, and a new shift-mode
miss of 0.071 ns), clock slew (684.8 against 653 ps), shift hold at slow
(-0.332 against -0.177 ns), the shift simulation at fast (11 against 13
chains) and the clk to lite_clk setup at slow (-0.330 against -0.185 ns).
Against run 020 it is still worse in setup (-1.789 against -1.186 ns),
capacitance misses (32 against 16), port skew and clock slew, so the bar
of a listed miss no worse than run 020's is not met.

Causes read on this run: the global routes that the last round repaired
on read the worst path 1.2 ns faster than the detailed wires at sign-off
(three nets of that path at 376, 165 and 354 fF); the port registers that
stay late are ungated and have no balancing cell to take out; the clock
slew lies on leaf nets of gated branches whose registers are spread over
hundreds of um, which only a new tree or placement changes.
