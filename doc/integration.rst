.. ---------------------------------------------------------------------------
.. integration.rst: notes for placing coorg_aead in the chip
.. ---------------------------------------------------------------------------

==============================
coorg_aead integration notes
==============================

1. Block
========

coorg_aead is delivered as a hard block with its GDS, LEF abstract, Liberty
timing views at the slow and fast corners, gate-level netlist, SPEF and SDC
by mode. The ports and their behaviour are specified in the interface
document. The figures below come from the runs recorded in runs/, and the
README states which of them are final.

2. Clocks
=========

The block takes three clocks. The chip's clock unit must meet the
relationships given in the table.

========== ========= ======================================================
Clock      Period    Requirement at the block's pins
========== ========= ======================================================
clk        7.3 ns    137 MHz core clock
lite_clk   14.6 ns   clk divided by 2; every rising edge of lite_clk
                     coincides with a rising edge of clk, to within 0.45 ns
                     either way. The block times the transfers between the
                     two domains as synchronous, and their hold checks carry
                     that skew, which covers a divider flip-flop's
                     clock-to-output delay.
scan_clk   20 ns     Test only. Held low in functional operation.
========== ========= ======================================================

The skew that the final layout allows between the clk and lite_clk pins is
listed in the table, in ns, from the worst setup and hold slack of the
transfers between the two domains with the hold uncertainty between the
clocks taken out (make test-timing on run 028, the delivered layout). A
negative figure is a setup miss of the layout, which is open: at the slow
corner the clk to lite_clk transfer into the register file's control
register misses setup by 0.330 ns with the edges aligned, so the 0.45 ns
either way of the table above is not met there.

======== ===================== ======================
Corner   lite_clk later by     lite_clk earlier by
======== ===================== ======================
slow     up to 0.646           -0.330 (setup miss)
fast     up to 0.522           up to 0.690
======== ===================== ======================

The clock insertion delay of the block is carried in its timing model. Port
budgets are counted from the mean clock arrival at the port registers, so
the chip balances clk at the block's pin against that arrival.

3. Resets
=========

rst_n and lite_rst_n are each taken by a synchronizer clocked by their own
domain, so both assertion and release need the clock running. rst_n must be
held low for at least 8 clk cycles and lite_rst_n for at least 4 lite_clk
cycles. Either reset may be applied alone. The effects are given in the
interface document.

4. Interfaces and budgets
=========================

Every port is registered at the block's edge. The external delays that the
block assumes are listed in the table, measured from the mean clock arrival
at the port registers.

========================== =========== ======== ===================================
Interface                  Edge        Budget   External delay (input and output)
========================== =========== ======== ===================================
s_axis_*                   west        clk      3.6 ns
m_axis_*                   east        clk      3.6 ns
key_*, trng_*              south       clk      2.6 ns
s_axil_*, irq              south       lite_clk 6.6 ns
scan_*                     north       scan_clk 8 ns, in shift only
clocks and resets          south       -        -
========================== =========== ======== ===================================

5. Power
========

The block has one supply pair, VDD and VSS, on TopMetal1 pads at the chip's
tap points: three on the north edge at 1/6, 1/2 and 5/6 of the width and two
on the south edge at 1/4 and 3/4. The chip feeds them from TopMetal2, which
the block leaves free. Where the chip draws TopMetal2 lines wider than 5 um
side by side for more than 50 um, it keeps 5 um between them.

The static IR-drop limit of 2% per rail at 1.25 times the larger workload is
shared between the chip and the block, since their drops add. The block's
share is judged at its own tap pins.

6. Test
=======

Test mode, the shift groups and the tester protocol are given in the
interface document, section 10. The scan chains, their lengths and order, and
the memory BIST procedure are delivered in the scan and BIST description
with the layout.

7. Hand-off views
=================

The views are written by ``make views`` from the final routed database into
the views folder of the build. Each timing view and its parasitics come from
an OpenROAD session that holds only that corner, because a session with both
corners gives the fast view the slow corner's clock-to-output. The timing
views are written from the functional constraints without the input driving
cell, so that the chip's own drivers are not counted twice. The files are
listed in the table.

====================== ================================================ =====================
File                   Contents                                         Corner
====================== ================================================ =====================
coorg_aead.gds         Layout with the SRAM macros                      -
coorg_aead.lef         Abstract: pins, VDD and VSS on TopMetal1, and    -
                       Metal1 to TopMetal1 obstructed over the block
coorg_aead.v           Gate-level netlist without fill and antenna      -
                       cells
coorg_aead_slow.lib    Timing model, functional mode                    slow, 1.08 V, 125 C
coorg_aead_fast.lib    Timing model, functional mode                    fast, 1.32 V, -40 C
coorg_aead_slow.spef   Extracted parasitics, capacitance +12%           slow
coorg_aead_fast.spef   Extracted parasitics, capacitance -12%           fast
coorg_aead_func.sdc    Constraints of the functional mode               -
coorg_aead_capture.sdc Constraints of the scan capture mode             -
coorg_aead_shift.sdc   Constraints of the scan shift mode               -
====================== ================================================ =====================

The parasitics are extracted with the PDK's nominal rules, and the
capacitance is scaled by the spread between the PDK's minimum and maximum
rule sets. The SDC files are the block's own constraints with the clock
definitions written in. They name internal pins, so they serve flat timing of
the chip with the netlist and SPEF.

The timing models carry no on-chip variation derate, so the chip applies its
own derates to the block's arcs. They are written in the functional mode,
with scan_clk held low, so they carry no arc from scan_clk; the chip holds
scan_clk low outside product test.

8. Timing modes and exceptions
==============================

Each mode fixes the test pins by case analysis and states the test protocol
that it relies on. Every false path inside one clock rests on the argument in
the table. The structural part of the SCE arguments, that every scan
flip-flop's and clock gate's SCE pin carries scan_en_q through buffers and that
scan_en_q is the AND of scan_en, scan_mode and the test-entry register, is
checked on the final netlist by make check-scan-enable; the rest is the cells'
Liberty functions and the test protocol, which no tool here checks.

========== ====================================== ==================================================
Mode       Exception                              Argument
========== ====================================== ==================================================
func       scan_clk, scan_mode, scan_en held at 0 the chip holds the test pins low outside product
                                                  test
func       no path to any SCD pin                 scan_en at 0 gives scan_en_q at 0, so every scan
                                                  flip-flop's SCE is 0 and it loads D (Liberty
                                                  function SCE ? SCD : D)
capture    paths to SCD at most 20 ns, no hold    as in func no capture edge samples SCD; the next
                                                  shift edge does, a scan_clk period later at the
                                                  earliest
capture    scan_clk held at 0, scan_mode 1,       the tester holds scan_clk low through the capture
           scan_en 0                              cycles (scan and BIST description, 1.3, step 5)
capture    scan_out: at most 20 ns, no hold       scan_out is strobed only in the next shift, at
                                                  least one scan_clk period after the capture edge
shift      clk and lite_clk held at 0             the tester stops the functional clocks in shift
shift      test-entry register held at 1          the group clocks carry scan_clk only while
                                                  scan_en_q is 1, which needs that register at 1,
                                                  and only the fall of scan_mode clears it
shift      SRAM capture gates' GATE held at 1     their GATE is 0 in test mode, but SCE holds them
                                                  open; OpenSTA reads a gate with GATE at 0 as
                                                  closed whatever SCE is
shift      no hold check at D and at clock gates' scan_en_q is 1 in shift, so every scan flip-flop
           GATE                                   loads SCD and every clock gate but the SRAMs'
                                                  (closed by scan_mode) is held open by SCE; setup
                                                  stays timed
shift      paths between group clocks at most     the chains stay inside their groups and SCE holds
           20 ns                                  every flip-flop on SCD, so such a path is never
                                                  sampled
shift      functional ports at most 20 ns         the tester changes no functional input and strobes
                                                  no functional output while the chains shift
all        resets: bounded release, no hold       assertion is asynchronous; release passes the
                                                  synchronizers (bypassed in test mode)
========== ====================================== ==================================================

