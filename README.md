# coorg-aead

coorg-aead is a masked AES-128 engine for OCB (RFC 7253) and COLM0, encrypt
and decrypt, with 128-bit tags, built as one flat block in IHP SG13G2 with
twelve SRAM macros at 137 MHz. Every secret value is held in two shares under
first-order domain-oriented masking, with eight masked tower-field S-box
lanes, four blocks in flight, a Trivium keystream reseeded from the chip's
TRNG, full scan in four staggered shift groups and memory BIST.

![Routed layout, run 028](doc/layout.png)

The picture shows the GDS of run 028 (the repaired RTL after the ECO round
and the last ECO round, routed afresh): the two SRAM columns with their
Metal5 grids, band D of round datapath cells between the round-key rows,
the share bands above and below, and the three channels.

## Status

The block is not signed off.

The delivered block is run 028 (runs/028_eco_final.rst): the repaired RTL
of commit 87c8b9b, laid out by make signoff's chain (synth floorplan place
cts route eco eco-final finish) at commit b2c69a6, going on from run
027's databases after make eco. Its sign-off with --record
(runs/signoff.csv) gave SIGNOFF OPEN, 25 checks pass; slack, clocks,
electrical and mutants are open, each under its row in signoff/pending.

Closed on run 028: functional and capture-mode hold and recovery at every
corner, routing (no overflow, no violation, no open or short), antenna (no
net over the ratio), DRC with the kit's deck (no marker; density not
checked by the command), LVS, crossings, constraints (sdc, exceptions,
constrained), equivalence, grid and taps, placement, size, structure, IR
drop, power, corners and parasitics, the bench on the RTL and on both
netlists, coverage, the OCB and COLM0 rates,
scan enable structure, scan groups and chains, hold buffers, and the clk
to lite_clk skew at fast.

Open on run 028, each with its value in the table and in signoff/pending:
setup at slow in func and capture (-1.789 ns), shift hold (-0.332 ns at
slow, -0.215 ns at fast), electrical limits, port skew and clock slew, the
shift simulation with the layout's delays (12 of 16 chains at slow, 11 at
fast), the clk to lite_clk setup at slow (-0.330 ns with the edges
aligned), mutants (25 of 30), and first-order leakage in the S-box lanes'
cross products (A1 below).

Against run 020 (the RTL before the repairs, commit 474ffc7, SIGNOFF OPEN
with 24 checks passing), the delivered block is worse in setup (-1.789
against -1.186 ns), capacitance misses (32 against 16), port skew (0.804
ns over the 0.5 ns limit, against a pass) and clock slew (684.8 ps at 219
pins against 663 ps at 8); it is better in functional hold (closed,
against -0.722, -0.381 and -0.122 ns at slow, typical and fast), capture
hold (closed, against -0.0015 ns), shift hold (-0.332 against -1.412 ns),
slew misses (11 against 26) and antenna nets (none against 35). So timing
closure as the requirements ask is not met, and the bar that a listed
miss be no worse than run 020's is not met either.

The table gives run 028's figures (sign-off with --record, make
check-layout, make views and make test-timing at commit b2c69a6) where
they were measured, and earlier runs' where they were not; the source
column says which. The scan description 1.2 and 1.3, interface 10 and
integration notes 2 give run 028's make test-timing figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, slow corner | 7.3 ns, setup and hold met | setup -1.789 ns (755 endpoints, TNS -259.8 ns); hold and recovery met at slow, typical and fast; open | run 028, sign-off slack |
| Capture and shift | setup and hold met at slow and fast | capture setup -1.605 ns at slow, capture hold met; shift hold -0.332 ns at slow (8 chain links), -0.215 ns at fast (26); open | run 028, sign-off slack |
| Electrical limits | Liberty and SDC limits, a buffer at each switching port | 11 slew and 32 capacitance misses at slow, worst slew 2.995 ns, worst load 466.7 fF (u_offset_a/place20608/X); SRAM clock pin slew 0.504 ns at typical; open | run 028, sign-off electrical |
| Clock tree, slow corner | balanced registers, SRAMs 1.0 to 1.2 ns early | register groups within 4.60 to 4.80 ns, SRAM lead 1.093 ns | run 011 |
| Clock quality | port skew 0.5 ns (0.6 ns in shift), clock slew 150 ps | port skew 0.804 ns at slow (11 of 343 port registers over), 0.671 ns for scan_group1 in shift; slew 684.8 ps at typical at 219 register clock pins; open | run 028, sign-off clocks |
| Crossings | every crossing listed with its scheme | pass | run 028, sign-off crossings |
| Constraints | reasons, no blanket, nothing unconstrained | exceptions, sdc and constrained pass | run 028 |
| Routing | no overflow, no violation, no open or short, antenna rules | fresh global route of the last ECO round without overflow, detailed route 0 violations after each antenna round; sign-off routing and antenna pass | run 028, sign-off routing and antenna |
| DRC | the kit's deck, main and extra rules | pass (no marker; density not checked by the command) | run 028, sign-off drc |
| LVS | every pin on its net | pass (the kit's SRAMs as black boxes) | run 028, sign-off lvs |
| Equivalence | final netlist equal to the synthesized one | pass | run 028, sign-off equiv |
| Grid and taps | every supply pin connected, five taps per rail | sign-off grid pass; five TopMetal1 pins per rail | run 028, sign-off grid and make check-layout |
| OCB rate, 8 lanes | 20 cycles per block | 20.000 | bench test=workload_ocb |
| COLM0 rate, 8 lanes | 40 cycles per block | 40.000 | bench test=workload_colm |
| Cells | about 31,000, at most 62,000 | 56,059 synthesized; sign-off size pass | run 028 |
| Utilization | 56% | 55.9% outline, 67.1% final with tree, repairs, diodes and taps | run 028, make check-layout |
| Scan groups and chains | four quarters, 16 chains within 5% | 2,281, 2,281, 2,281 and 2,280 per group, 16 chains of 570 to 571 | run 028, make check-layout |
| Scan shift simulation | every chain of the final netlist | with the layout's delays at slow, 12 of 16 (chains 2, 4, 5 and 7 lose bits in flush, load and unload, where shift hold misses); at fast 11 of 16 (chains 2, 4, 5, 7 and 15); open | run 028, make test-timing |
| Scan tester times | scan_in and scan_out windows per group, waits round scan_en | windows, tester times and waits at slow and fast in the scan description 1.2 and 1.3 | run 028, make test-timing |
| clk to lite_clk skew | lite_clk within 0.45 ns of clk either way (integration notes 2) | at fast 0.522 ns late, 0.690 ns early; at slow 0.646 ns late, and lite_clk earlier than clk misses setup by 0.330 ns; open at slow | run 028, make test-timing |
| Scan enable structure | every SCE pin on scan_en_q | pass (one SRAM clock gate tied low by design) | run 028, make check-scan-enable |
| Hold buffers | under 8% of cell area, func and shift together | 6.02% (5,148 hold buffers and delay cells of func, capture and shift repair) | run 028, make check-layout |
| Static IR drop | 1.6% at 1.0 times each workload | OCB workload 0.69% at 115.2 mW (run 025); shift workload 0.53% at 104 mW (run 014, a run of power and ir alone) | sign-off power and ir |
| Bench on RTL | 12 runs pass | 12 of 12, test=late_beats among them | run 025, sign-off bench |
| Bench on the netlists | every run passes | synthesized and final, every run from every start (24 of 24 items), test=late_beats among them | run 028, sign-off gatesim |
| Coverage | 90% lines and branches | lines 99.4%, branches 99.0% | run 025, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (with the bench's stuck-cell BIST passes), control 17 of 20 (three survivors); open. Unit benches catch three of the five survivors, which the sign-off bench cannot reach (signoff/pending) | run 028, sign-off mutants |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written, one session a corner; clk to m_axis_tvalid 5.431 ns slow, 2.283 ns fast | `make views`, run 028 |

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
- Timing closure runs as two ECO rounds on the routed database (make eco,
  then make eco-final), since the stages up to the first detailed route
  take about two and a half hours at the chain's thread counts (run 027)
  and each ECO round with its full route about another two and a half. The
  ECO round times the routed extraction at each corner with the sign-off
  command's capacitance scale; strengthens every driver over a slew or
  capacitance limit, and every clock gate and test clock multiplexer output
  far from its branch root, by a 16x size or a 16x buffer at its pin;
  repairs setup by sizing and pin swaps only; repairs hold, and puts delay
  cells at the chain links under 0.12 ns of shift hold and at capture-mode
  hold misses. It then writes its database with no signal wire and routes
  every net globally and in detail afresh in a session of its own
  (flow/coorg_aead/eco_close_wire.tcl), since a detailed route of the
  changed nets alone on this block did not converge (runs 025 and 026),
  and the router misreads wires of a database written after
  extract_parasitics. That session repairs antennas on the fresh global
  routes before the detailed route, then runs up to three antenna rounds on
  the detailed wires, keeping only rounds that leave the route clean
  (flow/coorg_aead/eco_fill.tcl). The last ECO round (make eco-final)
  does the same on the first round's routes, reading their extraction, with
  the port-register step reaching the balancing cells inside the kept
  modules and a 0.05 ns margin for the delay cells; its route session also
  repairs drive, setup and functional hold on the fresh global routes in
  two passes before the detailed route, and a last antenna round
  (flow/coorg_aead/eco_antenna_last.tcl) follows where a net is left over
  the ratio. The global routes read the worst path 1.2 ns faster than the
  detailed wires at sign-off (run 028), which is what stays of the setup
  miss.
- Earlier ECO rounds stay in the tree as trials, outside the chain and CI:
  the drive round (make eco-drive, run 016, at commit 8edaa13), the closing
  round (make eco-close, run 020, at commit ce44ffb), the antenna round
  (make eco-antenna, run 020, at commit 788fea1), the clock round (make
  eco-clock, run 016, at commit c903fca) and a second ECO round on the
  first's routes (make eco-2, added at commit 2298161, not run on a layout)
  and the corner route of make eco-spot (run 026, at commit 8f88263,
  stopped). The ECO round of make eco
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
    make cts route eco eco-final finish   # clock tree, route, the ECO round and the last ECO round on the routed database, GDS (run 028)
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
