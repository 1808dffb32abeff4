.. ---------------------------------------------------------------------------
.. 022_scaled_estimates.rst: scaled route estimates and a second hold pass
.. ---------------------------------------------------------------------------

======================================================
Run 022: scaled route estimates and a second hold pass
======================================================

The last two sessions of the closing round at commit f0680f6 on run 017's
wired database (as in runs 020 and 021), the final stage, the project's
checks and a subset of the sign-off command (slack, electrical, antenna
and routing; clocks in a run of its own) without --record, in a clone. It
was started before run 021's sign-off subset had been read, so it still
carries run 021's 0.15 ns shift-mode margin.

Changes
=======

Over run 021:

- Nets that the repair session changes are timed by their global routes
  scaled for the detailed router (nets over 80 fF 1.3 times longer at slow
  and typical, scripts/spef_keep.py) and by each corner's capacitance
  scale (1.12 at slow, 0.88 at fast), as the routed extraction is.
- Where the setup slack allows no dlygate4sd3_1, one shorter delay cell
  serves a small hold shortfall.
- A second functional hold pass after the shift-mode delay cells.
- Antennas repaired on the global routes with a 30% margin (was 10%).

The closing round
=================

As run 021 up to the shift-mode delays: setup +0.09 ns after the repairs,
all 50 functional endpoints under the margin delayed (hold +0.04 ns), then
1,895 chain links with 1,901 cells, legalised with 45,671 um of
displacement (199.7 um at most). After them the functional mode read hold
-0.27 ns again, at the fetch registers of the offset unit of share A, and
the second pass put delay cells at 43 of 44 endpoints (hold -0.02 ns).
179 diodes; hold buffers 5.84%. Detailed route: 45,165 violations after
the first pass, 0 after the ninth; wire length 6,508,125 um;
check_antennas after the route: 53 nets.

Sign-off subset
===============

Run 021's figures in brackets:

=========== ======= ===============================================================
Check       Result  Figures
=========== ======= ===============================================================
slack       open    setup func slow -2.268 ns (293 endpoints, TNS -116 ns)
                    [-1.656, 86, -24.5]: the same buf_1 on 585 fF into u_ofs_a1's
                    BIST fail flag, then fetch[108], [104] and [106] of the
                    offset unit of share A at -1.78 to -1.44 ns; capture setup
                    -1.172 ns (219); hold func slow passes, typical -0.0063 ns
                    (2), fast -0.075 ns (12); capture hold -0.018 ns at fast
                    (2); shift hold -0.268 ns at slow (2), -0.229 ns at fast
                    (19) [-0.257, -0.189]
electrical  open    125 slew and 54 capacitance misses at slow [103, 50]
clocks      open    clock slew 594 ps at typical at 12 register clock pins
                    [552, 8]; port skew passes
antenna     open    53 nets over the ratio [56]
routing     pass    0 violations, opens and shorts
=========== ======= ===============================================================

The project's checks on the same GDS: check-layout (hold buffers 5.84%,
utilization 67.6%, cells 1,412,089 um2), structure, check-scan-enable and
the scan shift simulation of all 16 chains pass.

Findings
========

- The fetch registers that the second hold pass delayed pass hold at slow
  in run 021's sign-off, which had no second pass: the session's hold
  reading after the shift-mode delays is not borne out by the final
  routes, and its delay cells cost setup. At fetch[108] the launching flop
  drove 611 fF and the second of two delay cells drove 446 fF to the
  register: insert_buffer without a location put the cells between driver
  and load (commit b28fcac places them at the pin).
- The scaled estimates moved neither the session's setup reading (+0.09
  ns, as in run 021) nor the final result in a way that this run can
  separate from the shift-mode delay cells, which it still had.
- The 30% antenna margin left 53 nets against 56.
