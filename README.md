# coorg-aead

coorg-aead is a masked AES-128 engine for OCB (RFC 7253) and COLM0, encrypt
and decrypt, with 128-bit tags, built as one flat block in IHP SG13G2 with
twelve SRAM macros at 137 MHz. Every secret value is held in two shares under
first-order domain-oriented masking, with eight masked tower-field S-box
lanes, four blocks in flight, a Trivium keystream reseeded from the chip's
TRNG, full scan in four staggered shift groups and memory BIST.

![Routed layout, run 020](doc/layout.png)

The picture shows the GDS of run 020 (the closing round as committed): the
two SRAM columns with their Metal5 grids, band D of round datapath cells
between the round-key rows, the share bands above and below, and the three
channels.

## Status

The block is not signed off. The RTL is frozen (section 9.2 of the
specification). The release database (runs 011 to 013) went through ECO
rounds on the routed database: the first round (run 014), the driver round
(run 016) and the closing round (runs 017 to 023, make eco-close), all in
the make signoff chain. A trial antenna and hold round (make eco-antenna,
run 020) is not in the chain: its route did not converge.

The last whole run of the sign-off command is run 020's, at commit 474ffc7
with --record (runs/020_antenna_round.rst; runs/signoff.csv): SIGNOFF
OPEN. It passes lock, design, size, structure, placement, bench,
crossings, coverage, equiv, grid, parasitics, corners, macros, lvs, power
(118.6 mW), ir, routing, exceptions, sdc, constrained, gatesim, rtl, drc
(main and extra rules, 5,550 s) and goals (24 checks).
Open: slack (setup -1.186 ns, 62 endpoints; hold -0.722 ns at func slow;
shift hold -1.412 ns), clocks (slew 663 ps at 8 register clock pins),
electrical (26 slew and 16 capacitance misses at slow), antenna (35 nets)
and mutants (25 of 30, bar 85%).

Runs 021 to 023 changed the closing round's last two sessions and were
judged by the sign-off command's subset (slack, clocks, electrical,
antenna, routing) without --record, so none of them is signed off. Run 023
(runs/023_shift_margin.rst, commit 6509045) is the closing round as the
make signoff chain now runs it, but for one later change that has not been
run (commit b28fcac: delay cells at the pin that they delay). Against run
020 it closes functional hold at slow and typical (-0.043 ns at fast on 7
key store words into an SRAM) and capture hold, takes shift hold to
-0.308 ns (9 chain links at slow, 37 at fast) and the electrical misses to
13 slew and 9 capacitance at slow; setup is -1.307 ns (115 endpoints, TNS
-29.1 ns), clock slew 563 ps at 8 register clock pins, and 58 nets break the antenna rule. The
project's checks on its GDS pass (hold buffers 4.08%, utilization 66.9%).
Runs 021 and 022 (runs/021_route_changes.rst, runs/022_scaled_estimates.rst)
found the causes: the repair session had timed most nets by their old
wiring while routing them afresh, a clock-side twin hung on a clock gate
set run 020's hold misses, and shift-mode delay cells at a wide margin
(1,901 cells) spread the channels between the SRAM rows.

Causes that stay open: the final route still makes some long nets longer
than the repair session's estimate (setup, electrical); the shift-mode
estimate misses by about 0.3 ns at the offset unit's chain links; the
antenna repair runs on global routes, since a repair on the detailed wires
needs a route of the changed nets alone, and the router refuses wires of
a database that was extracted before it was written (DRT-1010: the
extraction re-encodes the router's wires and drops its patch shapes, found
by a probe of run 020's databases); the last clock pins over the slew
limit sit on leaf nets round the congestion of the centre channel. The
figures below are run 020's recorded ones unless the source names another
run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, func, slow corner | 7.3 ns, setup and hold met | setup -1.186 ns (62 endpoints, TNS -16.9 ns; nets round the SRAM stacks); hold -0.722 ns at slow, -0.122 ns at fast (BIST compare registers of u_ibuf_a); open | run 020, sign-off slack |
| Capture and shift | setup and hold met at slow and fast | capture setup -1.186 ns at slow, capture hold -0.0015 ns (1 endpoint); shift hold -1.412 ns at slow on chain links into u_ibuf_a (skew of moved tree buffers); open | run 020, sign-off slack |
| Electrical limits | Liberty and SDC limits, a buffer at each switching port | 26 slew and 16 capacitance misses at slow; port buffers pass; open | run 020, sign-off electrical |
| Clock tree, slow corner | balanced registers, SRAMs 1.0 to 1.2 ns early | register groups within 4.60 to 4.80 ns, SRAM lead 1.093 ns | run 011 |
| Clock quality | port skew 0.5 ns, clock slew 150 ps | port skew passes; slew 663 ps at typical at 8 register clock pins (85 in run 017); open | run 020, sign-off clocks |
| Crossings | every crossing listed with its scheme | pass | run 020, sign-off crossings |
| Constraints | reasons, no blanket, nothing unconstrained | exceptions, sdc and constrained pass | run 020 |
| Routing | no overflow, no violation, no open or short, antenna rules | 0 overflow, 0 violations, sign-off routing pass; antenna: 35 nets over the ratio, open | run 020 |
| DRC | the kit's deck, main and extra rules | pass | run 020, sign-off drc |
| LVS | every pin on its net | pass (the kit's SRAMs as black boxes) | run 020, sign-off lvs |
| Equivalence | final netlist equal to the synthesized one | pass | run 020, sign-off equiv |
| Grid and taps | every supply pin connected, five taps per rail | sign-off grid pass; five TopMetal1 pins per rail | run 020, make check-layout |
| OCB rate, 8 lanes | 20 cycles per block | 20.000 | bench test=workload_ocb |
| COLM0 rate, 8 lanes | 40 cycles per block | 40.000 | bench test=workload_colm |
| Cells | about 31,000, at most 62,000 | 55,055 synthesized; sign-off size pass | run 001 |
| Utilization | 56% | 55.9% outline, 66.7% final with tree, repairs and taps | run 020, make check-layout |
| Scan groups and chains | four quarters, 16 chains within 5% | 2,280 per group, 16 chains of 570 | run 020, make check-layout |
| Scan shift simulation | every chain of the final netlist | 16 of 16 | run 020, scripts/scan_shift_sim |
| Scan enable structure | every SCE pin on scan_en_q | pass (9,286 pins, one SRAM clock gate tied low by design) | run 020, make check-scan-enable |
| Hold buffers | under 8% of cell area, func and shift together | 3.67% | run 020, make check-layout |
| Static IR drop | 1.6% at 1.0 times each workload | OCB workload 0.70% at 118.6 mW (run 020); shift workload 0.53% at 104 mW (run 014, a run of power and ir alone) | sign-off ir |
| Bench on RTL | 12 runs pass | 12 of 12 | sign-off bench |
| Bench on the netlists | every run passes | synthesized and final, every run from every start | run 020, sign-off gatesim |
| Coverage | 90% lines and branches | lines 99.4%, branches 99.0% | run 020, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (with the bench's stuck-cell BIST passes); 17 of 20 control; open | run 020, sign-off mutants |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; clk to m_axis_tvalid 7.004 ns slow, 2.767 ns fast | `make views`, run 014 |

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
- Timing closure runs as ECO rounds on the routed database (make eco,
  eco-drive and eco-close), since a run from placement to GDS takes about
  five hours. The closing round routes every signal net twice:
  a fresh global and detailed route, then, after the port register change,
  the tree buffers moved across the SRAMs and the drive, setup and hold
  repairs on the extraction and a fresh global route, a full detailed route
  again, since the router cannot start from wires of a database that was
  extracted before it was written (run 017; the cause was found on run
  020's databases: extract_parasitics re-encodes the router's wires in a
  form that the router misreads). The repair session times the nets that
  its new global route lengthens by that route (run 021), and times the
  shift mode in a session of its own on a copy of its database. The trial
  antenna round (make eco-antenna) routes only the nets it changes, in a
  session read from DEF, and copies the routes back into the database; on
  run 020's routes the router refused 83 nets' wires there too (run 020),
  since its hold sessions write the database after their extraction.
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
    make synth floorplan place check-floorplan
    make cts route eco eco-drive eco-close finish   # ECO rounds on the routed database (runs 014 to 020)
    make eco-antenna    # trial antenna and hold round on 5_route, not in the chain (run 020)
    make eco-clock      # trial clock round, not in the chain (run 016)
    make check-scan-enable     # every SCE pin on scan_en_q, and scan_en_q the AND of its three inputs
    make check-layout   # hold buffers, utilization, scan groups, gating, taps, clock slew, GDS layers
    make views          # GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode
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
