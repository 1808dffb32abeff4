.. ---------------------------------------------------------------------------
.. 014_eco_constraints.rst: first ECO round and the test-mode constraints
.. ---------------------------------------------------------------------------

=================================================
Run 014: first ECO round, test-mode constraints
=================================================

Starting point: the routed release database of runs 011 to 013
(5_route.odb, kept as 5_4_routed.odb). This run changed the constraints of
all three modes, added the ECO stage (make eco) and ran its first round in the
release clone, then the final stage and the sign-off command's whole run.

Constraints
===========

In run 013 scan_clk reached every group register through the consensus AND
gate of each test clock mux, because case analysis on the mux select leaves
that term open. The sign-off command therefore counted every register as
clocked by clk and scan_clk (10,076 func and 16,602 capture crossings), took
scan_in's budget against a scan_clk arrival of about 8 ns, and timed hold from
scan_in to the chains' SCD pins at -10.18 ns and from the test-entry register
in shift at -10.27 ns. Four formulations were tried on the same database:

================================== ============ =============== =====================================
Formulation in func and capture    crossings    report_power    Note
================================== ============ =============== =====================================
set_sense -stop_propagation        fail         not tried       the crossing search reads case
                                                                analysis only
case analysis at consensus inputs  pass (7/7)   signal 11       OpenSTA's power analysis fails on
                                                                case analysis at a clock-path pin;
                                                                the final report's IR step crashed
case analysis at gate outputs      fail         signal 11
set_disable_timing B to X          func fail    runs            capture passed
scan_clk port held at 0            pass (7/7)   runs            kept for func, then for capture
================================== ============ =============== =====================================

func now holds the scan_clk port at 0 and defines no scan_clk clock (the
test-entry register is held clear by scan_mode there); capture keeps the
clock, as the specification's limits require, and holds its port at 0 (the
sign-off command's exceptions check asked for that, since no path stayed
timed against it). SCD carries no path in func and capture (SCE is 0). In
shift, case analysis on the test-entry register's output stopped OpenSTA's
clocks at every clock gate whose GATE is 0 although SCE opens it (259 SCD
pins unconstrained), so it became a false path from that register. D and GATE
keep no hold check in shift. Each exception and its argument is in the
integration guide, section 8; make check-scan-enable checks the structural
part on the final netlist.

First ECO round
===============

flow/coorg_aead/eco.tcl on 5_4_routed.odb, functional mode, routed
parasitics from OpenRCX (eco_scan.tcl listed the shift-mode chain links):

========================================= =====================================================
Step                                      Result
========================================= =====================================================
grid stacks beside SRAM stripes           34 rail stacks taken out (the DRC markers TV1.a,
                                          TV1.b and M5.b of run 013 lay under the strap at
                                          x 1242 um)
clock buffers over fanout 8               2 split
repair_design                             48 resized, 37 buffers in 262 nets
setup repair (sizing, swaps, buffering)   233 resized, 78 pin swaps; WNS -3.54 to -1.89 ns
                                          in the session
hold repair (func)                        306 hold buffers
shift chain links under 0.05 ns           643 links given a delay cell on SCD
nets routed again                         2,554; detailed routing 0 violations after three
                                          antenna rounds
========================================= =====================================================

New nets had no parasitics in that session (EST-0027), so repair_design took
them as wireless and left buf_1 fanout buffers on up to 480 fF: the sign-off
slack got worse where those buffers sit.

Sign-off command, whole run on the first ECO round (constraints of commit
3ccc5f3, before the capture and shift changes above):

============ ========== ==============================================================================
Check        Result     Figure or first miss
============ ========== ==============================================================================
crossings    pass       7 of 7
gatesim      pass       synthesized and final netlists, every run from every start (bench of a3619d5)
power, ir    pass       OCB workload
lvs, rtl     pass
equiv        pass
sdc          pass       scan_in budget now counted against clk
slack        fail       setup func slow -3.098 ns (1,311 endpoints), capture slow -2.773 ns; hold
                        -0.071 ns at shift fast (6 endpoints), -0.009 ns at capture fast
electrical   fail       179 slew and 125 capacitance misses at slow
clocks       fail       port skew 0.606 ns (limit 0.5) at five key-port registers; clock slew 778 ps
                        at typical at 160 register clock pins behind clock gates
constrained  fail       capture: scan_clk to clk unbounded; 259 SCD pins unconstrained in capture and
                        shift (see above)
exceptions   fail       blanket: scan_clk in capture had no timed path left
mutants      open       24 of 30
drc          pass       main and extra rules (76 minutes); the rail stacks of run 013's TV1 and M5.b
                        markers are gone
goals        pass       160 and 320 lane-cycles a block
record       error      runs/signoff.csv not yet written
============ ========== ==============================================================================

The checks listed as failing only because their pending row no longer
matched (crossings, gatesim, sdc) pass; those rows were removed. The kit's
well deck marks NWell stripes of the SRAMs' arrays where two macros face each
other 2.34 um apart (rk_a and ofs_a rows); the command streams the kit's
macros as black boxes with their NWell kept only near other layout, and does
not count markers inside a black box, so drc passes.
