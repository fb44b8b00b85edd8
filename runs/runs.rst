Layout runs
===========

Each row is one run of the flow in ``build/route`` at ``NUM_CORES=8``. Slack
is the flow's own figure at the slow corner in func (setup) and over both
corners (hold), with placement parasitics up to the tree and global-route
parasitics after it. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - placement
     - 3_place
     - -0.578 (ideal clocks)
     - -8.9
     - -0.618
     - 0 (estimate)
     -
     - 63,167
     - 929,644
   * - first tree, no free leaf slots checked
     - 4_cts
     - +0.077
     - 0.0
     - +0.050
     -
     -
     - 67,069
     -
   * - tree with 0.2 ns setup margin
     - 5_1_grt, stopped in antenna repair
     - +0.005
     - 0.0
     - -0.311
     - 0
     -
     - 68,318
     -
   * - tree with ``scan_en`` and ``test_mode`` buffered
     - 5_1_grt, stopped in the incremental reroute
     - +0.004 (from -0.601)
     - 0.0
     - -0.390 (from -0.776)
     - 0
     -
     - 69,617
     -
   * - same, repair in a global-route hook
     - 5_1_grt, stopped in repair_timing (EST-0104)
     -
     -
     -
     - 0
     -
     -
     -
   * - same, no repair at global route
     - 5_1_grt, detailed route stopped at its start
     - -5.799
     - -982.9
     - -0.776
     - 0
     -
     -
     - 1,071,800
   * - same, the flow's repair with buffers kept
     - 5_1_grt, stopped in hold repair (DRT-9419)
     - +0.004 (from -0.601)
     - 0.0
     - -0.390 (from -0.776)
     - 0
     -
     -
     -
   * - aliased banks in one column, 100 um channel, no repair at global
       route, margins at the tree (commit 7937f06 before the channel change)
     - 5_1_grt, stopped with 6 overflow at the channel's mouths
     - +0.292 after the tree's repair (0.3 ns margin)
     - 0.0
     - repaired at the tree (1,546 endpoints, 763 buffers)
     - 6
     -
     -
     -
   * - same, 140 um channel (commit 7937f06)
     - 5_route, detailed route clean
     - -0.54 at global route; -1.271 extracted
     - -1.53 at global route
     - -0.47 at global route; -0.100 extracted
     - 0
     - 0 (13,910 in the first pass), antennas 0
     - 66,835
     - 1,057,550
   * - same, ECO stage, two rounds (flow/eco.tcl of commit 7937f06 with the
       fanout count and reroute changes)
     - 5_route, stopped at its placement check (12 overlaps)
     - -0.064 extracted
     -
     - +0.029 extracted
     -
     - 0 after each reroute
     -
     -
   * - every aliased bank facing a channel (commit 068f60a)
     - 5_route, detailed route clean; the ECO trials below
     - -0.36 at global route; -0.812 extracted (1.12 times the nominal
       capacitance)
     - -4.04 at global route
     - 92 endpoints at global route; -0.083 extracted
     - 0
     - 0, antennas 0
     - 66,966
     - 1,056,440
   * - ``make signoff RECORD=1``, clean clone of commit 5a13b4f
     - 6_final and a complete sign-off run (``runs/first_full_pass.rst``)
     - +0.084 (sign-off, slow)
     - 0.0
     - +0.003 in func (fast); -1.082 in shift (slow)
     - 0
     - 61,239 DRC markers, nearly all minimum area after the ECO
     - 67,106
     - 1,058,140

The second run stopped after 13 minutes in the global-route antenna repair,
which was still checking nets when it was stopped. ``scan_en`` then reached
6,573 pins on one net, because repair_design leaves a net under case analysis
alone. From the third run on, ``flow/post_cts.tcl`` builds fanout trees for
``scan_en`` and ``test_mode`` after the clock tree (1,194 buffers in 8 nets),
and in the fourth run the antenna repair at global route took seconds (166
diodes and 114 jumpers, then 0 violations).

The third run repaired setup at global route from -0.601 ns (60 endpoints) to
+0.004 ns, and hold from -0.776 ns (865 endpoints) to -0.390 ns, and then
stopped in the flow's incremental reroute with DRT-9419 on an
``sg13g2_xnor2_1`` that repair had resized.

The fourth run set ``SKIP_INCREMENTAL_REPAIR`` and repaired in a global-route
hook followed by a full global route, but repair_timing refused to start there
(EST-0104, inconsistent parasitics state, after the antenna repair). The fifth
run routed globally without any repair. Without repair_design on the routed
wire lengths, 327 nets broke the slew limit and 87 the capacitance limit, and
setup read -5.80 ns on 293 endpoints, so detailed routing was not pursued. The
sixth run goes back to the flow's repair at global route and keeps every
buffer (``SKIP_BUFFER_REMOVAL``), because the step that stopped in the third
run had removed one.

The hold misses left at global route are all on scan data pins (``SCD``)
between registers behind different clock gates. The tree builder balances
the gated trees coarsely, and the launch and capture latencies of such a
pair differ by 0.3 ns at the fast corner. Hold repair stopped with RSZ-0064 on
the worst of them (``u_gather.whitened[61]``, -0.390 ns).

Session of 25 December, from commit b20e055
-------------------------------------------

The -5.80 ns at global route came from the floorplan, not from the repair.
The four aliased banks stood as two back-to-back pairs side by side, a wall
1,574 um wide across the middle band. Metal1 to Metal4 are blocked over a
macro and Metal5 runs east and west only, so every net and every clock
balancing buffer chain that crossed the middle band went round the wall. On
the tree's database the worst hold path had three delay buffers whose nets
read 0.07 pF at placement and 0.26 to 0.34 pF at global route, 0.6 ns of
extra latency on one side of a scan pair. The banks now stand in one column
(``flow/macros.tcl``), 784 um wide.

With a 100 um channel between the two pairs, global route overflowed by 6
at the channel's two mouths, where both banks' signals leave it on Metal3
and Metal5; at 140 um there was no overflow. Global route then read setup
-0.54 ns on 8 endpoints, hold -0.47 ns on 60 (SRAM inputs), 151 slew and 40
capacitance misses, without any repair there. Detailed routing finished
clean in 20 minutes (13,910 violations after the first pass, 0 after the
seventh), with no antenna violation.

Extraction of that routed database read setup -1.271 ns, hold -0.100 ns,
202 slew, 40 capacitance and 8 fanout misses. Of the 242 slew and
capacitance misses 220 were on pins of aliased banks 0 and 3, whose pin
edges faced the bands outside the island while the placer had put their
drivers and capture registers in the channel between the pairs: those nets
went round the macros (2.02 ns slew on a 0.6 ns SRAM pin limit, 0.26 pF on a
0.06 pF SRAM output). The worst setup path ran from the gather to a lane
through cells placed south of the island, in the channel and north of it,
each net crossing a macro (0.15 pF extracted against 0.05 pF estimated). The
island now has two channels and every bank faces one.

The ECO stage (``flow/eco.tcl``) repaired on the extracted parasitics and
rerouted. The router could not read back some of its own wires at macro and
port pins (DRT-1010, non-orthogonal wire), so each round takes out every
signal wire and routes again on the updated global route (about 15 minutes).
``sta::max_fanout_violation_count`` stopped with a segmentation fault after
``read_spef``, so the ECO counts fanout in the database. Two rounds took
setup from -1.271 to -0.064 ns and hold from -0.100 to +0.029 ns, but slew
and capacitance only from 202 and 40 to 179 and 38: repair_design sees the
extracted wire of a long net but estimates the new pieces with no wire at
all (EST-0027), so it upsizes drivers where the far end needs a buffer. The
run stopped at the final placement check: the ECO had locked the cells that
repair resized as well, and 12 of them overlapped their neighbours. Only
unchanged cells are locked now.

Session of 25 December, closure
-------------------------------

Runs of this session, each in a build folder of its own. Slack here is the
flow's figure at the stage reached (placement parasitics up to the tree,
global-route parasitics at global route); the routed rows give sign-off's
or, for the ECO, the flow's STA on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - 59b0667 as committed, without its ECO
     - 6_final
     - -1.193 (sign-off, slow)
     - -6.25 (20 endpoints)
     - -0.155 (sign-off, slow)
     - 0
     - 0 router violations
     - 67,682
     - 1,067,610
   * - ECO round 1 on that database
     - 5_route
     - -0.331
     -
     - +0.027 (fast)
     -
     - 0 router violations
     -
     -
   * - shared ties
     - 3_place
     - +0.550
     - 0
     - -0.575
     - 0 (estimate)
     -
     - 54,808
     - 868,735
   * - bank registers in placement regions
     - 3_place
     - -6.378
     - -577.9
     -
     -
     -
     -
     -
   * - bank registers on pin-edge rows
     - 3_place
     - +0.033
     - 0
     - -0.629
     - 0 (estimate)
     -
     - 54,896
     -
   * - new clock tree (placed database of 59b0667)
     - 4_cts
     - +0.252
     - 0
     - +0.099
     -
     -
     -
     -
   * - repair at global route, 0.1 ns margin (tree of 59b0667)
     - 5_1_grt
     - +0.066
     - 0
     - +0.039
     - 0
     -
     - 68,065
     -
   * - integrated trial at 20e7074
     - 5_1_grt, stopped in detailed route to free the cores
     - +0.089
     - 0
     - +0.078
     - 0
     -
     - 60,474
     -
   * - shift hold cells with the integrated placement
     - 4_cts
     - -0.104
     - -0.3
     - +0.004 (shift, slow)
     -
     -
     - 60,321
     -
   * - closing run, ``make signoff`` at 0bc108a
     - 6_final
     - -1.047 (sign-off, slow)
     - -5.57 (13 endpoints)
     - met in func; -0.072 in shift (sign-off, slow)
     - 0
     - 0 router violations
     - 54,896 placed
     - 868,141 placed
   * - second closing run, ``make signoff`` at e8008c1 (14 threads)
     - 6_final
     - +0.237 (sign-off, slow)
     - 0
     - met in func; -0.226 in shift (sign-off, slow)
     - 0
     - 0 router violations; DRC passes
     - 55,233 placed
     - 1,019,400 final (sign-off)
   * - ECO round 3 of ce99938 on a copy of the second closing run's routed database
     - 6_final (copy)
     - +0.239 (sign-off, slow)
     - 0
     - +0.033 (sign-off, every mode and corner)
     - 0
     - 0 router violations; DRC passes
     - 55,233 placed + 50 delay cells
     - 1,020,200 final (sign-off)
   * - third closing run, ``make signoff`` at 8310858 (14 threads)
     - 6_final; base SIGNOFF PASS
     - +0.238 (sign-off, slow)
     - 0
     - +0.034 (sign-off, every mode and corner)
     - 0
     - 0 router violations; DRC passes
     - 55,233 placed + 56 shift delay cells
     - 1,020,330 final (sign-off)
   * - release run, ``make signoff`` at 374ec16 (14 threads), release 1.0
     - 6_final; base SIGNOFF PASS, revision B SIGNOFF PASS
     - +0.238 (sign-off, slow)
     - 0
     - +0.034 (sign-off, every mode and corner)
     - 0
     - 0 router violations; DRC passes
     - 55,233 placed + 56 shift delay cells
     - 1,020,330 final (sign-off)
   * - fitted clock wires (``SENSE_CLOCK_RC=routed``) from the third closing run's placement (3 threads), to detailed route
     - 5_3_fillcell
     - +0.083 (global route)
     - 0.0
     - +0.098 (global route)
     - 0
     - 0 router violations
     - 60,969 at global route
     -
   * - clock wires at 0.85 ohm/um (``SENSE_CLOCK_RC=extracted``) from the third closing run's placement (8 threads to detailed route)
     - 5_3_fillcell
     - +0.201 (global route)
     - 0.0
     - +0.043 (global route)
     - 0
     - 0 router violations
     - 60,826 at global route
     -
   * - rebuild of release 1.0 from its placement (``make final`` at 374ec16, 14 threads) and ``signoff run`` over every check
     - 6_final; 29 passed, ``rebuilt`` failed (no hand-off views in that build)
     - +0.238 (sign-off, slow)
     - 0
     - +0.034 (sign-off)
     - 0
     - DRC passes
     - 62,201 with the tree and trims (sign-off's power table)
     - 1,020,330 final (sign-off)
   * - tree-stage trials d400 to e16Lnd from release 1.0's placement (3 threads each, ``runs/release_1_1.rst``)
     - 4_cts
     - see the record
     -
     -
     -
     -
     -
     -
   * - trial A (e16Ln, trunks at 0.5 ohm/um) from release 1.0's placement, to ECO round 1 (5 threads to detailed route, 8 for the ECO)
     - 5_route after ECO round 1
     - +0.138 (global route), +0.146 (sign-off's extraction after round 1)
     - 0.0
     - +0.101 (global route), -0.069 (after round 1)
     - 0 (Metal4 and Metal5 included)
     - 0 router violations
     - 59,807 at global route
     -
   * - trial B (e16Lnd) from release 1.0's placement, to sign-off's extraction after detailed route (5 threads)
     - 5_4_route_pre_eco
     - +0.059 (global route)
     - 0.0
     - +0.100 (global route)
     - 0
     - 0 router violations
     - 59,794 at global route
     -
   * - trial C (e16Ln, trunks at the fitted 1.2 ohm/um) from release 1.0's placement (6 threads)
     - ECO round 1
     - +0.136 (global route), +0.058 (sign-off's extraction before the ECO)
     - 0.0
     - +0.071 (global route), +0.017 (before the ECO)
     - 0
     - 0 router violations
     - 60,044 at global route
     -
   * - closing run after the configuration request fix, a clean clone from a3bc360 to aef2315 (14 threads, ``runs/closure.rst``)
     - 6_final; base SIGNOFF PASS; revision B (made at 0f55f2a) SIGNOFF PASS at 8480016
     - +0.026 (ECO, sign-off's extraction, slow)
     - 0
     - +0.035 (ECO, fast)
     - 0
     - 0 router violations; DRC passes
     - 63,133 after the tree
     - 1,029,770 final (sign-off)
   * - release run of 1.0.1, ``make signoff RECORD=1`` on a clean clone of 8480016 (14 threads, then 8 and 6; ``runs/closure.rst``)
     - 6_final, both revisions SIGNOFF PASS, release bars PASS
     - +0.026 (ECO, sign-off's extraction, slow)
     - 0
     - +0.035 (ECO, fast)
     - 0
     - 0 router violations; DRC passes; GDS identical to the closing run's
     - 63,133 after the tree
     - 1,029,770 final (sign-off)
   * - closing run of the layout with the transfer tags, a clean clone from 6320737, ECO again at 24cd028, ae0dfe4, 38c92ed and 9d30338 (14 threads, ``runs/closure.rst``)
     - 6_final; base SIGNOFF PASS at 0bdfcdb; revision B made at d67227a
     - +0.040 (ECO, sign-off's extraction, slow)
     - 0
     - +0.041 (ECO, fast)
     - 0
     - 0 router violations; DRC passes
     - 63,127 after the tree
     - 1,027,767 final (sign-off)
   * - closing run of the layout with the SRAM pin diodes, a clean clone of 65f642d with the flow of 629bc95 from the tree on (14 threads, ``runs/closure.rst``)
     - 6_final; base SIGNOFF PASS at 5ce07ea; revision B made at 5ce07ea
     - +0.194 (ECO, sign-off's extraction, slow)
     - 0
     - +0.043 (ECO, fast)
     - 0
     - 0 router violations; DRC passes; antenna check on the GDS passes
     - 63,127 after the tree, 3,422 SRAM pin diodes added at global route
     - 1,047,785 final (sign-off)
   * - rebuild of the base of the layout with the SRAM pin diodes, ``make final`` on a clean clone of af1796b (14 threads, empty ``HOME``, 4,988 s; ``runs/closure.rst``), for a reading of the diode distances
     - 6_final; ``make views-base`` equal to the committed views of 5ce07ea; not signed off
     - +0.194 (ECO, slow)
     - 0
     - +0.043 (ECO, fast)
     - 0
     - router violation counts as the closing run's, 0 at the end
     - 63,127 after the tree
     - not read
