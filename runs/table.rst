.. ---------------------------------------------------------------------------
.. table.rst: runs of the flow and their figures
.. ---------------------------------------------------------------------------

==========
Run table                      
==========

Each run that decided something is listed in the table with its record.
Slack is at the slow corner in func mode unless the record says otherwise.
A dash marks a figure that the stage does not produce; "flow" marks a figure
from the flow's own timing, not from the sign-off command.

===== ======================== ============== ========= ========== ========== ========== ========== ============== =====================================
Run   Record                   Stage reached  WNS (ns)  TNS (ns)   Hold (ns)  Overflow   DRC        Area (um^2)    Note
===== ======================== ============== ========= ========== ========== ========== ========== ============== =====================================
001   001_first_synth.rst      synthesis      -         -          -          -          -          977,013 std    flat trial synthesis, 56,583 cells
002   002_first_place.rst      placement      -0.63     -14.7      -          -          -          2,007,722 all  ideal clocks, no timing repair
003   003_first_tree.rst       clock tree     -          -          -          -          -          -              four trees stopped after the arrivals were read
004   004_grid_walls.rst       global route   -          -          -          54,975     -          -              via rows of the grid walled off upright wires
005   005_stitched_place.rst   placement      0.005     0.0        -          -          -          2,015,025 all  chains stitched, repair after placement
006   006_tree_and_hold.rst    clock tree     -1.64      -          0.024      -          -          -              trees, setup and hold repair in func; shift open
007   007_channels.rst         global route   -         -          -          0          -          -              edge channels 120 um, plain reservations
008   008_crossing_demand.rst  global route   -2.21     -71.8      -          12,508     -          -              stopped; channels short of the crossing nets
009   009_channel_eviction.rst placement      -         -          -          -          -          -              centre channel blockage evicted 3,341 cells; straps 30 um
010   010_gated_branches.rst   global route   -0.91     -5.33      -0.42      1          -          -              gated branches up to 2.6 ns late; overflow at pass 15
011   011_release_tree.rst     clock tree     -2.08     -321       0.03       -          -          -              release: branches balanced, repair chains taken out
012   012_release_route.rst    global route   -1.352    -264.7     0.03       0          -          -              release: offset unit B spans both columns
013   013_release_signoff.rst  sign-off       -4.556    -1016      -10.18     0          0 router   1,319,325 std  release GDS; SIGNOFF FAIL on timing, drop open
014   014_eco_constraints.rst  sign-off       -3.098    -834.6     -0.071     0          0 deck     1,336,774 std  first ECO round, test-mode constraints; drc, crossings, gatesim pass
015   015_signoff.rst          sign-off       -3.098    -834.6     -0.567     0          0 deck     1,336,774 std  run 014's GDS, reworked constraints; SIGNOFF OPEN, record written
016   016_drive_trial.rst      sign-off part  -2.768    -67.1      -0.549     0          -          -              trial driver round; new hold misses, one antenna miss
017   017_closing_round.rst    sign-off       -2.488    -92.3      -0.527     0          0 deck     1,369,812 std  closing round, two full routes; port skew closed; SIGNOFF FAIL
018   018_weak_buffers.rst     sign-off part  -1.719    -100.4     -0.490     0          -          1,372,125 std  last session without 1x/2x buffers; subset only
019   019_clock_sides.rst      sign-off       -1.386    -20.32     -1.115     0          0 deck     1,373,870 std  tree buffers across the SRAMs moved, repairs on global routes; SIGNOFF OPEN
020   020_antenna_round.rst    sign-off       -1.186    -16.88     -1.412     0          0 deck     1,380,499 std  SRAM pin buffers, hold delays; antenna round did not converge; SIGNOFF OPEN, recorded
021   021_route_changes.rst    sign-off part  -1.656    -24.51     -0.257     0          -          1,411,128 std  nets timed by new routes; 1,901 shift delay cells spread the channels; subset only
022   022_scaled_estimates.rst sign-off part  -2.268    -116.0     -0.268     0          -          1,412,089 std  scaled route estimates, second hold pass, 0.15 ns shift margin; subset only
023   023_shift_margin.rst     sign-off part  -1.307    -29.09     -0.308     0          -          1,387,601 std  shift delays at 0.06 ns (336 cells), 30% drive margins; func hold closed; subset only
024   024_repaired_rtl.rst     route          -0.823    -197.8     0.030      1          0 router   1,851,757 all  repaired RTL from synthesis; flow figures at global route; first ECO round in run 025
024a  024_repaired_rtl.rst     sign-off       -6.355    -707.0     -0.594     -          40 deck    1,294,807 std  run 024's route stage to GDS; recorded, SIGNOFF FAIL (drc at SRAM edge, antenna row)
025   025_eco_route.rst        sign-off       -6.163    -2256      -0.384     0          0 deck     1,317,260 std  first ECO round, routed afresh; drive and closing rounds not run; SIGNOFF FAIL (antenna 3 nets, drc row)
026   026_eco_rounds.rst       sign-off part  -4.885    -465.3     -0.486     0          182 router -              ECO round routed afresh (subset on its GDS); last round into kept routes left 598 violations; not handed off
027   027_eco_antennas.rst     sign-off       -3.549    -479.9     -0.513     0          0 deck     1,361,228 std  ECO round routed afresh, antennas repaired on global routes first; recorded, SIGNOFF FAIL (antenna row only)
028   028_eco_final.rst        sign-off       -1.789    -259.8     -0.332     0          0 deck     1,395,043 std  last ECO round on run 027's routes, repaired on fresh global routes; SIGNOFF OPEN
===== ======================== ============== ========= ========== ========== ========== ========== ============== =====================================
