.. ---------------------------------------------------------------------------
.. 015_signoff.rst: reworked test-mode constraints on run 014
.. ---------------------------------------------------------------------------

=========================================================
Run 015: test-mode constraints, sign-off of run 014's GDS
=========================================================

Database: run 014 (the release database with the first ECO round), unchanged.
Constraints and sign-off configuration: commit 590d5a5. The sign-off
command's timing checks ran first on their own, then the whole run with
--record.

Constraint changes after run 014
================================

================================= ===================================================== ==========================
Change                            Cause                                                  Check it mended
================================= ===================================================== ==========================
capture: scan_clk port held at 0  no path stayed timed against scan_clk in capture       exceptions (blanket)
capture: SCD paths bounded by     chain links that start at SRAM capture registers,      constrained (259
20 ns, no hold                    which are not clocked in test mode, were unbounded     endpoints)
shift: test-entry register held   a false path in its place let the group clocks'       slack (shift hold -6.39
at 1 (kept as case analysis)      latency run through the mux selects                    ns at AXI4-Lite outputs)
shift: SRAM capture gates' GATE   OpenSTA reads a gate with GATE at 0 as closed           constrained (259
held at 1                         whatever SCE is, and clocked none of its registers      endpoints)
shift: one reason per exception   two set_max_delay lines shared one comment             exceptions (reasons)
crossing entry for the test-entry scan_clk is held at 0 in capture, so the register      crossings
register removed                  starts no crossing
================================= ===================================================== ==========================

OpenSTA warns (STA-1521) at each SRAM capture gate in shift that the stated
value 1 on GATE differs from the propagated 0; that difference is the point
of the statement, since the gate's output follows SCE there.

Timing checks with these constraints (run 014's database):

============ ======== ==================================================================================
Check        Result   Figure or first miss
============ ======== ==================================================================================
crossings    pass     7 of 7 (after the entry above was removed)
exceptions   pass     28 exceptions, each with its reason; the false paths inside one clock are argued
                      in the integration guide, section 8
sdc          pass
constrained  pass     26 of 26
slack        open     setup func slow -3.098 ns, capture slow -2.773 ns; hold func fast -0.007 ns;
                      shift hold -0.567 ns at slow on 54 chain links from SRAM capture registers, now
                      clocked in shift and never given delay cells (the ECO's shift analysis ran with
                      them unclocked)
clocks       open     port skew 0.606 ns at five key-port registers; clock slew at typical as in run 014
electrical   open     as in run 014
============ ======== ==================================================================================

Whole run
=========

signoff run signoff/coorg_aead.toml --record, on run 014's GDS: SIGNOFF
OPEN (every failing check is on the pending list). 25 checks passed: lock,
design, size, placement, structure, bench, antenna, grid, crossings,
coverage, equiv, macros, parasitics, corners, gatesim, power, ir, rtl,
exceptions, sdc, constrained, routing, lvs, drc (main and extra rules) and
goals. Open: slack, clocks, electrical (figures above) and mutants (24 of 30).
Not applicable: frozen, rebuilt, levels, faults; record wrote its 25 figures
to runs/signoff.csv (setup slack -3.098 ns, hold slack -0.567 ns, cell area
1,336,800 um^2, power 117.3 mW, drop 0.69%).

A separate run of power and ir with the shift workload (-D
workload=test=shift_power -D power_mode=shift, run 014's database) passed:
103.9 mW, drop 0.53% (6.3 mV).
