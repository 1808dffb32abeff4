# coorg-aead

coorg-aead is a masked AES-128 engine for OCB (RFC 7253) and COLM0, encrypt
and decrypt, with 128-bit tags, built as one flat block in IHP SG13G2 with
twelve SRAM macros at 137 MHz. Every secret value is held in two shares under
first-order domain-oriented masking, with eight masked tower-field S-box
lanes, four blocks in flight, a Trivium keystream reseeded from the chip's
TRNG, full scan in four staggered shift groups and memory BIST.

![Routed layout, run 025](doc/layout.png)

The picture shows the GDS of run 025 (the repaired RTL after the first ECO
round, routed afresh): the two SRAM columns with their Metal5 grids, band D
of round datapath cells between the round-key rows, the share bands above
and below, and the three channels.

## Status

The block is not signed off.

The delivered block is run 025: the repaired RTL of commit 87c8b9b laid
out with the flow of commit af2d81c, its GDS and hand-off views rebuilt by
`make synth floorplan place cts route eco finish views` at that commit
(runs/025_eco_route.rst; run 024's route stage took the inputs of commit
bd3e42b, whose global route ran 30 extra iterations where af2d81c sets 50,
and make signoff at af2d81c would also run eco-drive and eco-close, which
run 025 did not). Its ECO round is
not the make eco of the current commit: it sized its fanout buffers on
nets it timed with no wire, and had no drive step and no port-register
step. Its sign-off with --record (runs/signoff.csv) gave SIGNOFF FAIL, 23
checks pass; antenna fails on 3 nets, drc failed only on a pending row
that has since been removed, and slack, clocks, electrical and mutants are
open (signoff/pending).

The flow of the current commit has no finished layout yet. Its run (run
026, runs/026_eco_rounds.rst) ended the ECO round's fresh route with 182
detailed-route violations at one SRAM corner after its antenna rounds,
and the last ECO round (make eco-final), whose route into the kept routes
cleared that corner, ended with 598 violations over the offset unit of
share A. The GDS of the fresh route was judged only by a subset of the
sign-off command (setup -4.885 ns at slow), and the router reported 182
violations on it; no
GDS of run 026 is handed off.

Closed on run 025: crossings, constraints (sdc, exceptions, constrained),
DRC with the kit's deck (no marker), LVS, equivalence, grid and taps,
routing, placement, size, structure, IR drop, power, corners and
parasitics, the bench on the RTL (12 runs) and on both netlists, coverage,
the OCB and COLM0 rates, scan enable structure, scan groups and chains,
and hold buffers. Open on run 025, each with its value in the table: setup
at slow and typical, recovery at slow, hold in every mode, electrical limits,
port skew and clock slew, 3 antenna nets, the shift simulation with the
layout's delays at slow (11 of 16 chains) and fast (14 of 16), clk to
lite_clk setup at slow, mutants (25 of 30), and first-order leakage in
the S-box lanes' cross products (A1 below).

Against run 020 (the RTL before the repairs, commit 474ffc7, SIGNOFF OPEN
with 24 checks passing), the delivered block is worse in setup (-6.163
against -1.186 ns), typical setup (-0.372 ns against none), recovery
(-1.147 ns against none), capture hold (-0.080 against -0.0015 ns), port
skew (0.575 ns over the 0.5 ns limit, against a pass), slew and
capacitance misses (135 and 92 against 26 and 16) and clock slew (630 ps
at 178 pins against 663 ps at 8) and functional hold at fast (-0.158
against -0.122 ns); it is better in functional hold at slow
(-0.139 against -0.722 ns), shift hold (-0.384 against -1.412 ns) and
antenna nets (3 against 35). So timing closure as the requirements ask is
not met, and the bar that a listed miss be no worse than run 020's is not
met either.

The table gives run 025's figures (sign-off with --record at commit
af2d81c) where they were measured, and earlier runs' where they were not;
the source column says which. Run 026's figures above come from its
sign-off subset at commit 9527b42.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, slow corner | 7.3 ns, setup and hold met | setup -6.163 ns (1,639 endpoints, TNS -2,256 ns; first ECO round only, fanout buffers sized for no-wire loads), typical -0.372 ns; recovery -1.147 ns (2,398 endpoints); hold -0.139 ns at slow, -0.158 ns at fast (34 endpoints); open | run 025, sign-off slack |
| Capture and shift | setup and hold met at slow and fast | capture setup -6.163 ns at slow, capture hold -0.080 ns at fast (14 endpoints); shift hold -0.384 ns at slow (105 chain links); open | run 025, sign-off slack |
| Electrical limits | Liberty and SDC limits, a buffer at each switching port | 135 slew and 92 capacitance misses at slow, worst slew 5.51 ns, worst load 604 fF on an sg13g2_buf_1 fanout buffer of the ECO session; open | run 025, sign-off electrical |
| Clock tree, slow corner | balanced registers, SRAMs 1.0 to 1.2 ns early | register groups within 4.60 to 4.80 ns, SRAM lead 1.093 ns | run 011 |
| Clock quality | port skew 0.5 ns, clock slew 150 ps | port skew 0.575 ns at slow (15 of 343 port registers over; the closing round's port register step not run); slew 630 ps at typical at 178 register clock pins; open | run 025, sign-off clocks |
| Crossings | every crossing listed with its scheme | pass | run 025, sign-off crossings |
| Constraints | reasons, no blanket, nothing unconstrained | exceptions, sdc and constrained pass | run 025 |
| Routing | no overflow, no violation, no open or short, antenna rules | fresh global route of the ECO round without overflow, detailed route 0 violations, sign-off routing pass; antenna: 3 nets over the ratio (617, 312 and 214 against 200), sign-off antenna fails | run 025, sign-off routing and antenna |
| DRC | the kit's deck, main and extra rules | pass (no marker; the item fails only on its stale pending row, now removed; density not checked by the command) | run 025, sign-off drc |
| LVS | every pin on its net | pass (the kit's SRAMs as black boxes) | run 025, sign-off lvs |
| Equivalence | final netlist equal to the synthesized one | pass | run 025, sign-off equiv |
| Grid and taps | every supply pin connected, five taps per rail | sign-off grid pass; five TopMetal1 pins per rail | run 025, sign-off grid and make check-layout |
| OCB rate, 8 lanes | 20 cycles per block | 20.000 | bench test=workload_ocb |
| COLM0 rate, 8 lanes | 40 cycles per block | 40.000 | bench test=workload_colm |
| Cells | about 31,000, at most 62,000 | 56,071 synthesized; sign-off size pass | run 024, run 025 |
| Utilization | 56% | 55.9% outline, 64.8% final with tree, repairs and taps | run 025, make check-layout |
| Scan groups and chains | four quarters, 16 chains within 5% | 2,281, 2,281, 2,281 and 2,280 per group, 16 chains of 570 to 571 | run 025, make check-layout |
| Scan shift simulation | every chain of the final netlist | with the layout's delays at slow, 11 of 16 (chains 0, 1, 8, 10 and 15 lose bits in flush, load and unload, where shift hold misses); at fast 14 of 16 (chains 0 and 15); open | run 025, make test-timing |
| Scan tester times | scan_in and scan_out windows per group, waits round scan_en | windows and waits at slow and fast in the scan description 1.2 and 1.3 | run 025, make test-timing |
| clk to lite_clk skew | lite_clk within 0.45 ns of clk either way (integration notes 2) | hold uncertainty of 0.5 ns on the transfers; allowed skew at fast 0.520 ns late, 0.542 ns early; at slow a clk to lite_clk setup miss of -0.172 ns (u_register_file.control[1]), open | run 025, make test-timing |
| Scan enable structure | every SCE pin on scan_en_q | pass (9,289 pins, one SRAM clock gate tied low by design) | run 025, make check-scan-enable |
| Hold buffers | under 8% of cell area, func and shift together | 2.40% | run 025, make check-layout |
| Static IR drop | 1.6% at 1.0 times each workload | OCB workload 0.69% at 115.2 mW (run 025); shift workload 0.53% at 104 mW (run 014, a run of power and ir alone) | sign-off power and ir |
| Bench on RTL | 12 runs pass | 12 of 12, test=late_beats among them | run 025, sign-off bench |
| Bench on the netlists | every run passes | synthesized and final, every run from every start, test=late_beats among them | run 025, sign-off gatesim |
| Coverage | 90% lines and branches | lines 99.4%, branches 99.0% | run 025, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (with the bench's stuck-cell BIST passes), 17 of 20 control; open. Unit benches catch three of the five survivors, which the sign-off bench cannot reach (signoff/pending) | run 025, sign-off mutants |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; clk to m_axis_tvalid 5.921 ns slow, 2.404 ns fast | `make views`, run 025 |

Open items and their reasons are listed in signoff/pending. Decisions that
depart from the plan:

- Eight lanes are kept although the first synthesis (run 001) gave 55,055
  cells against 31,000 planned. The lanes are 15% of the cells, so four lanes
  would have been nearer the planned size by about 4,000 cells while halving
  the throughput. The excess lies in the offset units and the state banks.
- An exact enumeration of glitch-extended probes on one S-box lane found
  first-order leakage in the cross products of stages 3 and 4, whose operands
  are not independently shared. The fix needs about 8 more random bits per
  lane than the 18 that the requirements fix, so it is open (doc/design_review.rst, A1).
- The channels are 160 um at the edges and 300 um in the centre, not 60 and
  300, since about 1,000 nets cross each middle SRAM stack (run 008). The
  centre channel beside the stacks holds wiring only (run 009).
- The core grid joins the Metal1 rails to 30 um TopMetal1 straps by via
  stacks and has no Metal5 straps, because strap via rows on every rail walled
  off the upright routing layers (run 004); Metal5 carries the SRAM grid.
- The tree builder's insertion-delay mode padded every branch to about 10 ns,
  so the tree is built without it and balanced by a script afterwards
  (flow/coorg_aead/balance.tcl, run 010).
- The test clock multiplexers carry a consensus term (functional AND test
  clock), so case analysis on their select leaves scan_clk reaching every
  register. func and capture hold the scan_clk port at 0, as the chip and the
  tester do; case analysis on the consensus gates' pins stopped OpenSTA's
  power analysis with a crash (runs 014, 015).
- Timing closure runs as one ECO round on the routed database (make eco),
  since the stages up to the first detailed route take about an hour on 12
  threads and each full route about another hour. The round times the
  routed extraction at each corner with the sign-off command's capacitance
  scale; strengthens every driver over a slew or capacitance limit, and every
  clock gate and test clock multiplexer output far from its branch root, by
  a 16x size or a 16x buffer at its pin; repairs setup by sizing and pin
  swaps only, so that every repaired net keeps its extraction; repairs hold,
  and puts delay cells at the chain links under 0.12 ns of shift hold and at
  capture-mode hold misses. It then writes its database with no signal wire
  and routes every net globally and in detail afresh in a session of its own
  (flow/coorg_aead/eco_close_wire.tcl), since a detailed route of the
  changed nets alone on this block did not converge in six hours (run 025),
  and the router misreads wires of a database written after
  extract_parasitics. That session repairs antennas on the fresh global
  routes before the detailed route, then runs up to three antenna rounds on
  the detailed wires; a round that leaves routing violations after a clean
  route is not kept, and the last clean database is filled and taken
  (flow/coorg_aead/eco_fill.tcl). A last round on those routes (make
  eco-final, a trial outside the chain, not yet run in this form) reads their extraction, strengthens the drivers that the fresh
  route gave more wire than the first round read, adds hold, shift and
  capture delay cells at a 0.05 ns margin, sizes nothing for setup, and
  routes every net afresh in the same way. Routing only its changed nets
  into the kept routes (run 026) ended with 598 violations over the offset
  unit of share A.
- Earlier ECO rounds stay in the tree as trials, outside the chain and CI:
  the drive round (make eco-drive, run 016, at commit 8edaa13), the closing
  round (make eco-close, run 020, at commit ce44ffb), the antenna round
  (make eco-antenna, run 020, at commit 788fea1), the clock round (make
  eco-clock, run 016, at commit c903fca) and a second ECO round on the
  first's routes (make eco-2, not run to the end) and the corner route of
  make eco-spot (run 026, stopped). The ECO round of make eco
  does the drive round's work itself; the closing round's detailed routes of
  changed nets did not converge on the repaired RTL's layout.
- No published COLM0 test vector was available. COLM0 is checked against the
  project's reference model, whose COLM0 part rests on round trips,
  single-bit rejection and a second closed form of the masks.

## Documents

- doc/specification.rst: architecture, pipeline, memories, clocks, test, floorplan, budgets
- doc/interface.rst: ports, frames, key slots, registers, resets, test mode
- doc/integration.rst: clocks, resets, budgets and supply taps for the chip
- doc/test.rst: scan and memory BIST description for product test
- doc/design_review.rst: review findings and the tests that cover them
- runs/table.rst: the runs and their figures, with a record of each

## Use

    make cases          # vectors from the reference model
    make test-model     # model tests (pytest)
    make unit           # unit benches (test_control_tb in Icarus with kit cell delays at three corners)
    make measure-startup   # start-up and slot release of every msg_len 0 to 1,000 (interface 4.4 and 5; runs/startup_sweep.txt)
    make synth floorplan place check-floorplan
    make cts route eco finish   # clock tree, route, the ECO round on the routed database, GDS (run 027)
    make check-scan-enable     # every SCE pin on scan_en_q, and scan_en_q the AND of its three inputs
    make check-layout   # hold buffers, utilization, scan groups, gating, taps, clock slew, GDS layers
    make views          # GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode
    make test-timing    # scan windows, scan_en waits and lite_clk skew at slow and fast; shift simulation with layout delays
    make ci             # what continuous integration runs
    make signoff        # every stage from a clean checkout, the checks and the sign-off command
    signoff run signoff/coorg_aead.toml --only lock,design,bench

The test command of continuous integration is `bash .ci/run`, which calls
`make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS from it counts as signed off. It also needs OpenROAD flow
scripts in $FLOW_HOME, the IHP SG13G2 kit in $PDK_ROOT, Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD, OpenSTA, KLayout, and Python 3 with pycryptodome
and pytest (installed by .ci/run).
