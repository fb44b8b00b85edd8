Closure of the first full pass
==============================

The first full pass (commit 5a13b4f, ``runs/first_full_pass.rst``) met
functional timing and left its misses in ``signoff/pending``. This record
takes each class of miss to its cause and gives the fix with figures before
and after. The reference for "before" is a build of commit 59b0667 (the flow
of the first pass with the fixes of 0cd2441 and 0d6cc63) in
``build/base``, routed but without its ECO, judged by ``signoff run --only
slack,clocks,electrical``. The fixes were tried one at a time on copies of
that build, then together in the closing run, ``make signoff RECORD=1`` at
commit 0bc108a (section "Closing run").

Post-route flow and correlation
-------------------------------

Correlation
~~~~~~~~~~~

The routed database of 59b0667 was timed in the flow's STA (openroad, the
committed SDC, the libraries of ``flow/config.mk``, sign-off's own SPEF read
with ``read_spef -corner``) and by sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flow setup (ns)
     - sign-off setup (ns)
     - flow hold (ns)
     - sign-off hold (ns)
   * - func
     - slow
     - -1.193
     - -1.1928
     - -0.155
     - -0.15486
   * - func
     - typ
     - +1.311
     - met
     - -0.129
     - -0.11552
   * - func
     - fast
     - +1.749
     - met
     - -0.105
     - -0.10494
   * - shift
     - slow
     - +16.533
     - met
     - -0.214
     - -0.21371
   * - shift
     - typ
     - +18.705
     - met
     - -0.153
     - -0.14229
   * - shift
     - fast
     - +19.064
     - met
     - -0.138
     - -0.13833

At slow and fast the two agree to within 1 ps. The typical column of the
flow was timed with the flow's own extraction at nominal scale, which reads
up to 14 ps apart from sign-off on hold. The flow's extraction with its 1.12
and 0.88 scaling also timed this database as sign-off's SPEF does, so the
1.3 ns by which the old ECO's reading differed from sign-off's on the first
pass is not explained by extraction. It was not traced further, because that
ECO's database, rerouted in full, is gone; the new ECO times sign-off's own
SPEF, so the question does not arise for it. Sign-off prints "met" where
no item fails, so those cells carry no figure.

ECO
~~~

``flow/eco.tcl`` now extracts nothing itself. The Makefile runs ``signoff run
--only parasitics`` on the routed database (``[vars]`` ``build`` and
``stage`` in ``signoff/sense.toml``), and each round reads that SPEF per
corner. A round removes the fillers, opens an incremental global route,
repairs design rules, setup and hold, legalizes with every unchanged cell
LOCKED, destroys the wires only of nets whose pins changed or moved, closes
the incremental route and routes in detail, then fills, writes the database
and has sign-off extract it again. On the routed database of 59b0667:

.. code-block:: text

   [INFO FLW-0980] setup -1.193 ns slow, 1.747 ns fast; hold -0.155 ns slow, -0.105 ns fast; 127 slew, 14 capacitance, 7 fanout misses
   [INFO RSZ-0039] Resized 12 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 132 nets.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   [INFO FLW-0983] ECO round 1: 279 nets to reroute (189 of them had kept their wires through the repair)
   [INFO FLW-0986] ECO round 1: 0 router violations after detailed route
   [INFO FLW-0984] ECO round 1 took 50.2 min, after:
   [INFO FLW-0980] setup -0.331 ns slow, 1.746 ns fast; hold 0.124 ns slow, 0.027 ns fast; 101 slew, 11 capacitance, 0 fanout misses

The old ECO rerouted all 66,498 signal nets in each round and lost 2.1 ns of
setup in its first; the new round rerouted 279 and gained 0.86 ns, fixed
hold and fanout, and left the router clean. Slew and capacitance moved only
from 127 and 14 to 101 and 11, because nets that the repair changes are
estimated from placement: on a routed database the global-route trees miss
pins and stopped the resizer (RSZ-0074), so the repair still underestimates
long new wires. The round ran on 4 threads beside other runs.

One round runs in the flow (``ECO_ROUNDS``), because a round took 50 minutes
with its extraction, and a failed round leaves the last database written and
``eco_failed.txt``, so that sign-off still judges the routed design.

Repair at global route
~~~~~~~~~~~~~~~~~~~~~~

The flow's own repair at global route had been skipped since it stopped with
DRT-9419 (``Inst ... not found in insts_set_``) after GRT-0304 on a tie net
of an SRAM. The message comes from the detailed router's incremental pin
access, whose index of cells by position exists only once the stage has run
``pin_access``; after that every resize, buffer and legalization move must
update it, and a repair that left new cells on an existing cell's position
before legalization broke it. ``flow/grt_repair.tcl`` runs in the
``PRE_GLOBAL_ROUTE_TCL`` slot, before ``pin_access``: it routes globally,
repairs design rules, setup and hold on global-route parasitics with an
incremental reroute after each step, and the stage then routes the repaired
design as usual. On the tree's database of 59b0667 (``NUM_CORES=4``):

.. list-table::
   :header-rows: 1

   * - end of global route
     - no repair (59b0667)
     - hook, no margin
     - hook, 0.1 ns margin
   * - setup WNS / TNS (ns)
     - -0.302 / -2.54
     - -0.058 / -0.14
     - +0.066 / 0
   * - worst hold (ns)
     - -0.248
     - +0.032
     - +0.039
   * - slew / capacitance / fanout misses
     - 42 / 7 / 5
     - 3 / 1 / 6
     - 0 / 1 / 5
   * - overflow
     - 0
     - 0
     - 0
   * - cells
     - 67,650
     - 68,061
     - 68,065

In the integrated trial (ties shared, new clock tree) the hook read setup
-0.386 ns and hold -0.224 ns before repair, and +0.089 and +0.078 ns after
it, with no slew or capacitance miss, in 6.4 minutes. The routed and
extracted database of 59b0667 read 0.9 ns worse setup than its global route,
so the closing run repairs setup at global route to a 0.3 ns margin. The
stock repair's exact sequence, run twice on today's tree database, did not
stop; the cause above is therefore the mechanism read from the message and
the code path, not one reproduced here.

Aliased-bank SRAM pins
----------------------

On the routed database of 59b0667 sign-off reads 127 slew misses at slow
(53 at typ, 19 at fast) and 14 capacitance misses (worst
``u_alias_bank_1.u_macro/A_DOUT[21]``, 198.3 fF against 64 fF). The four
aliased banks share 73 launch registers (write data, address and write) that
also drive the sensitivity banks, and each bank's 64 capture registers were
placed wherever their loads pulled them.

``flow/bank_registers.tcl`` finds, by walking the netlist at most two gates
from each bank's pins, the bank's capture registers (from ``A_DOUT``) and
its enable register, and puts a ``sg13g2_buf_2`` per bank on each shared
launch register's pin. These 139 cells a bank stand FIRM, in pin order, on
the four rows along the bank's pin edge through both global placements, and
``flow/bank_release.tcl`` (``PRE_RESIZE_TCL``) frees them for the resizer and
detailed placement. The script stops (FLW-0953 to FLW-0955) when a bank has
no such register or the edge has no room; each stop was seen on a broken
copy. Figures after a trial global route of the placed design:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - fenced region
     - pin-edge rows (kept)
   * - longest input pin net (um)
     - 720 to 1,056
     - 89 to 125
     - 82 to 97
   * - worst input pin slew (ns)
     - 0.95
     - 0.246
     - 0.182
   * - longest output pin net (um)
     - 203 to 265
     - 45 to 246
     - 32 to 48
   * - worst output net capacitance (fF)
     - 94.7
     - 47.8
     - 10.9
   * - slew and capacitance misses on bank pins
     - 61
     - not counted
     - 0
   * - placed setup WNS (ns)
     - +0.550
     - -6.378
     - +0.033
   * - global-route wire length (mm)
     - 4.458
     - 7.55
     - 4.420

The first version confined the cells by placement regions; the timing-driven
global placement then stopped at 411 iterations instead of 1,103 and the
whole placement lost 6.4 ns, so it was dropped. The kept version costs 0.5 ns
of placed slack on a gather datapath in the channel between banks 0 and 2,
and after the tree and its repair setup read -0.003 ns against -0.098 ns
without it.

Clock trees
-----------

On the tree's database of 59b0667 the ``clk`` registers were clocked from
2.518 to 3.646 ns at slow. What spread them:

- the far-sink buffers of 0d6cc63 (470, one stage each) put about 1,100
  gated registers at the late end;
- ``flow/post_cts.tcl`` moved registers to "leaves" that included the clock
  gates' own tree and leaves with dummy loads, so the moved registers were
  clocked early (``u_loader.in_last`` at 2.595 ns, the func port skew miss);
- the SRAM clock pins hung straight on tree nets, bank 4 on a gate-tree leaf
  (1.01 ns ahead, 321 ps slew at typ) and bank 0 on a register leaf (0.04 ns
  behind);
- the ring delay chain (18 ``sg13g2_buf_16`` after the ring mux) delayed
  ``ring_clk`` in func as well;
- the tree builder balances gated subtrees only on average and hangs some
  registers on branch nets up to 400 um from their buffer.

The tree now has no far-sink buffers; stray and far registers go to the
nearest register leaf of their own branch that keeps a free slot; early
leaves get ``sg13g2_buf_2`` delay buffers up to 0.25 ns behind the latest
leaf; each SRAM gets its own chain of ``sg13g2_buf_8`` taps from a branch
node, aimed 0.4 ns ahead of the register mean; and the ring delay sits on the
ring mux's ``scan_clk`` input only. ``CTS_BUF_DISTANCE`` went from 100 to
200 um, which takes the register tree from 17 or 18 levels to 11 or 12.
Measured at the tree with placement parasitics, late arrivals:

.. list-table::
   :header-rows: 1

   * - figure
     - 59b0667
     - new tree
   * - ``clk`` register arrivals at slow (ns)
     - 2.518 to 3.646 (1.127)
     - 2.791 to 3.126 (0.335)
   * - ``clk`` register spread at typ / fast (ns)
     - 0.779 / 0.614
     - 0.312 / 0.307
   * - ``clk`` register mean at slow / fast (ns)
     - 3.350 / 1.694
     - 2.898 / 1.482
   * - SRAM pins ahead of the register mean at slow (ns)
     - -0.04 to 1.01
     - 0.355 to 0.462
   * - worst clock pin slew at typ (ps)
     - 320.8
     - 90.5
   * - func port register skew at slow (ns)
     - 0.592
     - 0.199
   * - shift hold slow / typ / fast (ns)
     - +0.029 / -0.097 / -0.183
     - +0.004 / +0.075 / +0.032

In ``shift`` both trees run from ``scan_clk``. The ring chain aligns the ring
and core register means at slow, but runs ahead at fast, so the ring-to-core
paths missed hold there. ``post_cts.tcl`` now times the session in shift and
puts a ``sg13g2_dlygate4sd3_1`` before each ring-core crossing endpoint under
50 ps of hold slack (115 cells), and before each ring output, each ring
register data pin reached from an input port, and each reset synchronizer
pin reached from ``rst_n`` or ``ring_rst_n`` (180 cells). In func these paths
are crossings or reset inputs, bounded by a max delay with no hold check.
The reset synchronizer cell answers a miss that the new ring delay made:
``ring_rst_n`` to ``u_ring_reset_sync.stage1`` read -0.147 ns removal in
shift at slow on 59b0667.

Scan outputs
------------

Each ``scan_out`` left the block straight from its AND gate with
``test_mode``. ``flow/scan_stitch.tcl`` now adds ``scan_out_buffer_k``
(``sg13g2_buf_2``, dont_touch so that the placement's buffer removal keeps
it) and holds it FIRM on the south row below its chain's end; each buffer
stands 12.6 to 19.7 um from its port.

Tie cells
---------

Every register without a reset had its own tie cell. ``flow/ties.tcl``, run
ahead of the spare insertion, groups the tied pins of each tie type within
40 um of a point, at most eight to a group, and keeps one tie a group at that
point. Spare cluster ties and lockup latch ties keep their own.

.. code-block:: text

   [INFO FLW-0980] 8040 tied pins on 1099 ties instead of 8040, 6941 ties removed, farthest pin 40.0 um from its tie

.. list-table::
   :header-rows: 1

   * - placed design
     - 59b0667
     - ties shared
   * - cells
     - 61,627
     - 54,808
   * - tie cells (of them spare)
     - 8,534 (492)
     - 1,608 (507)
   * - standard-cell area (um2)
     - 917,622
     - 868,735
   * - spare clusters, share
     - 164, 3.5%
     - 169, 3.8%

After legalization 162 of 8,040 pins (76 of them SRAM pins by the macro
keep-out) stand 50 to 74 um from their tie.

Room for the respin
-------------------

``scripts/respin_room.tcl`` reports the setup slack at slow of the paths that
the respin lengthens (from the rounding stage's guard, sticky and kept
registers to the reorder write data, and into and out of the pivot-fault
hold) and where the worst hold sits at fast. On the tree's database of
59b0667: rounding stage +2.059 ns
(``u_output.round_guard[4]`` to ``u_output.reorder_wdata[9]``), pivot fault
+7.494 ns. On the closing run's final database, with sign-off's SPEF:

.. code-block:: text

   rounding stage to reorder write       1.485 ns  u_output.round_kept[32]$_DFF_P_/Q -> u_output.reorder_wdata[6]$_SDFFE_PN0P_/D
   pivot fault registers                 6.735 ns  u_ring.clear_pivot_fault$_DFF_P_/Q -> u_regs.pivot_fault_hold$_DFF_PN0_/D
   worst hold at fast                    0.255 ns  u_ring_reset_sync.stage2$_DFF_PN0_/Q -> u_ring.mirror_pivot_fault$_DFF_PN0_/RESET_B

The worst hold path of the script is a removal check of the ring reset at
(1950.7, 1338.1) um; sign-off's func hold at fast passes. The closing run's
tree left every spare cluster's nearest leaf with a free slot (FLW-0970, 0
full).

On the second closing run's final database (e8008c1), with sign-off's SPEF
at slow, the rounding stage keeps +1.545 ns and the pivot-fault paths
+6.796 ns; its tree left 0 full leaves next to a spare cluster (FLW-0970),
and the respin's flop took a free slot there (``runs/respin.rst``):

.. code-block:: text

   rounding stage to reorder write       1.545 ns  u_output.round_kept[80]$_DFF_P_/Q -> u_output.reorder_wdata[26]$_SDFFE_PN0P_/D
   pivot fault registers                 6.796 ns  u_ring.clear_pivot_fault$_DFF_P_/Q -> u_regs.pivot_fault_hold$_DFF_PN0_/D

Closing run
-----------

``make signoff RECORD=1`` ran on a clean clone of commit 0bc108a in
``/work/closing``, beside the locked limits, with an empty ``HOME``, from
19:37 on 25 December. It rebuilt every stage at ``NUM_CORES=8`` while other
runs shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (min)
     - result
   * - synthesis, floorplan
     - 3
     -
   * - placement
     - 17
     - setup +0.033 ns; 54,896 cells, 868,141 um2; 6,942 ties removed; 556
       pin-edge cells; 165 spare clusters, 3.7%
   * - clock tree and its repair
     - 9
     - 525 register leaves, 319 delay buffers on 250 early leaves, 0 full
       leaves next to a spare cluster; ring and core register means in shift
       3.827 and 3.836 ns at slow
   * - global route and its repair
     - 17
     - before repair setup -0.276 ns, hold -0.143 ns, 5 slew and 1
       capacitance misses; after it setup +0.136 ns, hold +0.097 ns, none;
       at the end of the stage +0.222 ns and -0.023 ns, no overflow
   * - detailed route
     - 60
     - 0 violations after the seventh iteration; antenna repair left 1 pin
   * - ECO (one round)
     - 40
     - see below
   * - final report and GDS
     - 8
     -

.. code-block:: text

   [INFO FLW-0980] setup -2.151 ns slow, 1.819 ns fast; hold -0.141 ns slow, -0.078 ns fast; 58 slew, 21 capacitance, 20 fanout misses
   [INFO FLW-0983] ECO round 1: 215 nets to reroute (175 of them had kept their wires through the repair)
   [INFO FLW-0986] ECO round 1: 0 router violations after detailed route
   [INFO FLW-0984] ECO round 1 took 40.0 min, after:
   [INFO FLW-0980] setup -1.046 ns slow, 1.819 ns fast; hold 0.114 ns slow, 0.019 ns fast; 18 slew, 19 capacitance, 7 fanout misses

Global route ended at +0.222 ns and the routed, extracted design read
-2.151 ns. The worst path before the ECO runs from ``u_gather.op[9]``
through four buffers to an ``sg13g2_a21oi_1`` that drives 0.287 pF (3.7 ns
slew) into ``u_gather.g_lane[1].u_lane.operand_b_re[1]``; the buffer before
it also drives 0.287 pF with 12 loads. At global route the repair saw these
nets well inside the limits, so their routed wire is several times the
estimate. Which nets grow between global and detailed route, and why (detours
round the pin-edge rows of the aliased banks, layer assignment, or the
estimate's layer resistance and capacitance), was not traced in this
session; it is the first item for the next run.

Sign-off of the closing run:

.. code-block:: text

   SIGNOFF FAIL sense (not signed off): 24 passed; failed: grid, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_group_cycles=80 cell_area_um2=1.0027e+06 wire_length_um=3.8173e+06 power_mw=77.611 setup_slack_ns=-1.0465 hold_slack_ns=-0.072288

The failing items:

.. code-block:: text

   FAIL  electrical   5 of 20 items passed
         fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_ring_tree_clk_regs/X 32 (at most 8), clkbuf_1_0_0__39606_/X 16 (at most 8)
         fail pending/port_buffers: nothing fails under the pending row sense:electrical:port_buffers: remove the row
         fail slew/func/slow_1p08V_125C: 18 pins over; worst fanout30234/A 3.396 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 19 pins over; worst place29225/X 361.1 fF (at most 300)
         fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_whiten_mem.u_macro/A_DOUT[20] 73.46 fF (at most 64)
   FAIL  slack        37 of 43 items passed
         fail setup/func/slow_1p08V_125C: -1.0465 ns (at least 0), u_gather.op[9]$_DFF_P_/Q to u_gather.g_lane[0].u_lane.operand_a_re[6]$_DFF_P_/D; 13 of 13890 endpoints miss
         fail removal/shift/fast_1p32V_m40C: -0.002647 ns (at least 0), ring_rst_n to u_ring.mirror_pivot_fault$_DFF_PN0_/RESET_B
         fail pending/output_hold/shift/*: nothing fails under the pending row sense:slack:output_hold/shift/*: remove the row
         fail hold/shift/slow_1p08V_125C: -0.072288 ns (at least 0), u_regs.status_data[2]$_DFF_P_/Q to u_ring.mirror_length_error$_DFF_PN0_/D; 10 of 13888 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.04765 ns (at least 0), ring_in_data[31] to u_ring.ring_out_data[31]$_DFF_P_/D; 24 of 13888 endpoints miss
   FAIL  grid         6 of 7 items passed
         fail pins: 16 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_out_buffer_0/VDD, ...
   FAIL  clocks       13 of 16 items passed
         fail pending/port_skew/shift/*: nothing fails under the pending row sense:clocks:port_skew/shift/*: remove the row
         fail pending/port_skew/func/*: nothing fails under the pending row sense:clocks:port_skew/func/*: remove the row
         fail pending/slew/*: nothing fails under the pending row sense:clocks:slew/*: remove the row
   ERROR ir           the current of scan_out_buffer_0, ... cannot be counted, since their supply pins are on no supply net

Lock, design, size, structure, bench, equiv, crossings, antenna, placement,
parasitics, corners, coverage, constrained, exceptions, sdc, macros,
gatesim, power, routing, mutants, lvs, rtl, drc and goals passed; record
wrote ``runs/signoff.csv``. Of the own checks, the scan shift
(``SCAN SHIFT PASS: 8 chains, 1067 shift cycles``) and the four-state reset
check (``XCHECK PASS``) passed, and so did the layout measures:

.. code-block:: text

   utilization            pass        51.8 % (52 % wanted, 51 to 53 taken)
   aspect                 pass        1.999 (2819.04 x 1409.94 um core, 1.9 to 2.2)
   pin edges              pass        0 misplaced, by edge: north 107 east 36 west 68 south 18
   spare share            pass        3.19 % (32033 of 1002688 um2, 2 to 4 % taken for about 3 %)
   spare reach            pass        farthest 83.2 um (_52927_), 0 cells over 100 um
   routing layers         pass        59473 routed nets, signal wires above Metal5: none, 0 TopMetal2 faults in the grid
   clock clk slow         measured    6177 sinks, insertion 2.054 to 2.850 ns, skew 0.796 ns (extracted parasitics)
   clock clk fast         measured    6177 sinks, insertion 0.924 to 1.414 ns, skew 0.490 ns (extracted parasitics)
   MEASURE LAYOUT PASS: every item

The clock lines count the SRAM and clock gate pins among the sinks; on the
first pass the same measure read 1.855 to 3.382 ns for ``clk`` at slow. The
run ended at 23:15 with exit status 2 from ``make signoff``, for the sign-off
verdict.

.. list-table::
   :header-rows: 1

   * - finding
     - first full pass (5a13b4f)
     - closing run (0bc108a)
     - state
   * - post-route flow: repair before detailed route, incremental ECO, correlation
     - ECO rerouted every net, -0.812 to -1.236 ns; its timing 1.3 ns off sign-off
     - global route +0.136 ns after repair; ECO rerouted 215 nets, -2.151 to -1.046 ns; ECO and sign-off agree to 1 ps on 59b0667
     - open: setup -1.047 ns from net growth after global route
   * - aliased-bank SRAM pins
     - 106 slew and 9 capacitance misses, worst 1.257 ns and 227 fF
     - no SRAM pin of an aliased bank over a limit; one whitening SRAM output at 82.7 fF (typ)
     - fixed for the aliased banks; other slew and capacitance misses open
   * - clock trees
     - spread 1.527 ns, port skew 0.511 ns (func) and 1.347 ns (shift), clock slew 286.5 ps, shift hold -1.082 ns
     - every clock item passes; shift hold -0.072 ns
     - fixed, apart from the shift hold paths that the delay cells miss and 5 clock fanout misses
   * - scan outputs
     - 8 ports without a buffer
     - port_buffers passes
     - fixed, but the buffers' supply pins were on no net (grid, ir): global_connect skips dont_touch cells (ODB-0383); the buffers are now held after it, checked at the placement stage only
   * - tie cells
     - 8,510 of 67,106 cells
     - 6,942 ties removed at placement, 54,896 placed cells
     - fixed
   * - room for the respin
     - not reported
     - rounding stage +1.485 ns and pivot fault +6.735 ns at slow on the final database with sign-off's SPEF
     - fixed (at least 1 ns kept)

Causes of the closing run's misses
----------------------------------

Read on the closing run's databases of 0bc108a (``/work/closing``): the
routed DEF, the global-route guides (``route.guide``), sign-off's SPEF of the
pre-ECO database (``eco_parasitics/round_0``) and sign-off's reports.

Net growth after global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path at slow after the ECO (-1.0465 ns) has an
``sg13g2_buf_1`` (``place26951``) driving 282.8 fF into one
``sg13g2_nand2_1`` 628 um away, and that gate driving 186.4 fF. The net is
routed 1,269 um long; its global-route guide is 1,288 um (331 um on Metal5,
633 um on Metal4 in a detour round an SRAM column, 324 um on Metal5). The
router followed the guide: the nets did not grow between global and detailed
route. What changed was the reading of the same wire. A least-squares fit of
sign-off's extracted capacitance (typical corner, before its corner scaling)
to each net's routed length per layer, over the 7,253 signal nets longer
than 100 um, gives:

.. list-table::
   :header-rows: 1

   * - layer
     - share of routed length
     - kit's setRC.tcl (fF/um)
     - fitted to sign-off's extraction (fF/um)
   * - Metal2
     - 12.7 %
     - 0.169
     - 0.136
   * - Metal3
     - 31.8 %
     - 0.183
     - 0.163
   * - Metal4
     - 20.4 %
     - 0.166
     - 0.158
   * - Metal5
     - 35.1 %
     - 0.086
     - 0.184

The median error of the fit is 11 %. Sign-off then scales capacitance by
1.12 at slow and 0.88 at fast (the C_UNIT of its SPEF), and gives each via
cut 20 ohm (Via1 to Via4, from the technology LEF) where the kit's file has
2. Global route thus read the Metal5 detours over and round the SRAMs at
less than half their load: about 161 fF for this net against 297 fF
extracted at slow. ``flow/set_rc.tcl`` now sets the fitted values per corner
with sign-off's scaling and via resistances, from timing-driven placement
on, in the tree, global-route and ECO hooks; the clock wires keep the kit's
estimate, to which the trees were balanced. The same estimate read the
whitening SRAM's output net (``A_DOUT[20]``, 393 um routed from the macro pin
to the buffer that repair placed 248 um away) under the 64 fF limit.

Scan-enable fanout tree
~~~~~~~~~~~~~~~~~~~~~~~

The worst slew (``fanout30234/A``, 3.396 ns at slow) is on the ``scan_en``
fanout tree: ``fanout30252``, an ``sg13g2_buf_1``, drives 2,395 um of wire
to four buffers and an antenna diode. ``flow/post_cts.tcl`` builds that tree
with the case analysis on ``scan_en`` and ``test_mode`` lifted, at placement
parasitics; the repairs at global route and in the ECO ran with the case
analysis set, and repair_design skips constant nets, so the tree was never
repaired on routed lengths. Both now lift the case analysis around
repair_design and set it again before timing repair.

Clock fanout
~~~~~~~~~~~~

With ``CTS_BUF_DISTANCE`` at 200 um the tree builder leaves out H-tree levels
whose wires are shorter than that: ``clkbuf_0_ring_tree_clk_regs`` drove the
32 level-5 buffers of the ring tree, and the first buffers of two gated
subtrees (``clkbuf_1_*_0__39606_``, ``clkbuf_1_*_0__39626_``) 16 each.
``flow/post_cts.tcl`` now clones each clock buffer over 8 loads on its own
input net and gives each clone up to 8 loads grouped by location, so no stage
is added. On the closing run's placed database the tree stage printed:

.. code-block:: text

   [INFO FLW-0966] clkbuf_0_ring_tree_clk_regs drives 32 clock loads, split into 4 groups
   [INFO FLW-0967] 7 clock buffer clones for 5 buffers over the fanout limit of 8

Shift hold and removal
~~~~~~~~~~~~~~~~~~~~~~

The three shift misses were paths that the tree script's delay cells did not
cover or covered with too little margin: ``ring_rst_n`` reaches
``u_ring.mirror_pivot_fault`` (and five other ring registers) through the
test-mode reset mux ``_80212_``, which the walk from the reset ports through
buffers does not pass (removal -0.003 ns at fast); ``ring_in_data[31]`` to
``u_ring.ring_out_data[31]`` runs through logic, which the walk from the
input ports does not pass (-0.048 ns at fast); and the core-to-ring crossing
``u_regs.status_data[2]`` to ``u_ring.mirror_length_error`` had its 0.05 ns
margin at placement and routed to -0.072 ns at slow. The crossing search now
takes every path from an input port as well, through logic, and its margin is
0.15 ns. On the closing run's placed database:

.. code-block:: text

   [INFO FLW-0962] shift pass 0: 116 ring-core crossings under 0.150 ns hold slack, worst hold -0.380 ns
   [INFO FLW-0964] 129 delay cells on 116 ring-core crossing endpoints for shift hold
   [INFO FLW-0965] 180 delay cells on ring ports and reset synchronizer pins for shift hold

Second closing run
------------------

``make signoff RECORD=1`` ran on a clean clone of commit e8008c1 in
``/work/closing2``, beside the locked limits, with an empty ``HOME``, from
00:14 on 26 December, with the flow on 14 threads and then the base's
sign-off (8 threads) beside revision B's build, views and sign-off (6). It
carried the fixes of the section above and an empty pending list.

.. list-table::
   :header-rows: 1

   * - stage
     - ends
     - result
   * - synthesis, floorplan, placement
     - 00:29
     - 55,233 placed cells; 6,936 ties removed; 168 spare clusters, 3.7%
   * - clock tree and its repair
     - 00:36
     - 5 clock buffers over 8 loads split by 5 clones; 1,084 delay buffers
       on 680 early leaves; SRAM clock pins 0.358 to 0.450 ns ahead of the
       register mean; 154 shift delay cells on 116 crossing endpoints and
       180 on ring ports and reset pins; 61,572 cells
   * - global route and its repair
     - 00:50
     - before repair setup -1.514 ns (TNS -20.26), 68 slew and 26
       capacitance misses on the fitted parasitics; after it setup +0.145
       ns, hold -0.044 ns, none; no overflow
   * - detailed route
     - 01:20
     - 0 violations; antenna repair of 22 nets
   * - ECO round 1
     - 01:47
     - see below
   * - ECO round 2
     - 02:08
     - see below
   * - final report and GDS
     - 02:14
     -

.. code-block:: text

   [INFO FLW-0980] setup -0.070 ns slow, 1.877 ns fast; hold -0.150 ns slow, -0.037 ns fast; 8 slew, 1 capacitance, 10 fanout misses
   [INFO FLW-0983] ECO round 1: 64 nets to reroute (40 of them had kept their wires through the repair)
   [INFO FLW-0984] ECO round 1 took 23.1 min, after:
   [INFO FLW-0980] setup 0.236 ns slow, 1.880 ns fast; hold 0.066 ns slow, 0.033 ns fast; 0 slew, 1 capacitance, 2 fanout misses
   [INFO FLW-0983] ECO round 2: 4 nets to reroute (2 of them had kept their wires through the repair)
   [INFO FLW-0984] ECO round 2 took 20.2 min, after:
   [INFO FLW-0980] setup 0.237 ns slow, 1.877 ns fast; hold 0.066 ns slow, 0.033 ns fast; 0 slew, 1 capacitance, 1 fanout misses

With the fitted parasitics the routed, extracted design read -0.070 ns
before the ECO, against -2.151 ns in the first closing run; global route had
read -1.514 ns before its repair, where the first closing run read -0.276.
The ECO's fanout count included antenna diodes, which sign-off leaves out
(its note: "antenna diodes count as capacitance, and not as fanout"), so
its last fanout miss was not one for sign-off.

Sign-off of the second closing run (base; DRC took 76 minutes of it):

.. code-block:: text

   SIGNOFF FAIL sense (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_group_cycles=80 synth_cells=47243 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0194e+06 wire_length_um=3.8539e+06 power_mw=79.892 period_ns=8.333 setup_slack_ns=0.23651 hold_slack_ns=-0.22589 timed_endpoints=28800 exceptions=10 excepted_endpoints=266 max_delays_ns=8.333

   FAIL  electrical   17 of 19 items passed, 303 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place30685/X 306.3 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place30685/X 306.3 fF (at most 300)
         note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        39 of 42 items passed, 310 s
         fail hold/shift/slow_1p08V_125C: -0.22589 ns (at least 0), u_regs.fetch_request$_DFF_PN1_/Q to u_ring.u_fetch_sync.stage1$_DFF_PN0_/D; 16 of 13888 endpoints miss, by 1.385 ns in all
         fail hold/shift/typ_1p20V_25C: -0.12291 ns (at least 0), u_regs.fetch_request$_DFF_PN1_/Q to u_ring.u_fetch_sync.stage1$_DFF_PN0_/D; 18 of 13888 endpoints miss, by 0.8479 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.10006 ns (at least 0), u_regs.fetch_request$_DFF_PN1_/Q to u_ring.u_fetch_sync.stage1$_DFF_PN0_/D; 33 of 13888 endpoints miss, by 1.092 ns in all

Every other check passed, among them drc, lvs, antenna, grid and ir (0.108%
on VSS, 1.29 mV, and 0.079% on VDD, with the feed points of
``signoff/sense_feeds.toml``), clocks (13 of 13), setup at every corner in
func (+0.2365 ns at slow) and hold in func, and every fanout and slew item.
The own checks passed:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 1067 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
     utilization            pass        51.8 % (52 % wanted, 51 to 53 taken)
     aspect                 pass        1.999 (2819.04 x 1409.94 um core, 1.9 to 2.2)
     pin edges              pass        0 misplaced, by edge: north 107 east 36 west 68 south 18
     spare share            pass        3.20 % (32616 of 1019397 um2, 2 to 4 % taken for about 3 %)
     spare reach            pass        farthest 83.1 um (_64178_), 0 cells over 100 um
     routing layers         pass        60873 routed nets, signal wires above Metal5: none, 0 TopMetal2 faults in the grid
     clock clk slow         measured    6177 sinks, insertion 2.055 to 2.823 ns, skew 0.768 ns (extracted parasitics)
     clock clk fast         measured    6177 sinks, insertion 0.947 to 1.335 ns, skew 0.388 ns (extracted parasitics)
   MEASURE LAYOUT PASS: every item

The two failing classes, read from the run:

- Shift hold. The shift endpoints are ring registers: core-to-ring crossings
  (``u_regs.fetch_request`` into the ring's fetch synchronizer,
  ``u_regs.status_data`` into the ring's status mirror) and ring outputs fed
  from the ring input ports through logic. The launching core register of
  the worst path is clocked at 2.712 ns at slow in shift and the ring
  register at 3.551 ns. The tree stage's delay cells had left every such
  crossing at 0.15 ns on placement estimates (FLW-0962, pass 2: none under
  the margin), and no repair after the tree times shift. For the port paths
  the tree stage emulates shift on the func constraints, whose input delays
  count from ``clk`` and ``ring_clk``, which do not reach the registers in
  shift: those paths were not judged there at all.
- Capacitance. ``place30685``, an ``sg13g2_buf_1`` on the address bit that
  goes to all four aliased banks, drives 306.3 fF at slow. Both ECO rounds
  counted it (``1 capacitance``), and neither fixed it, because
  ``repair_design`` judges every net on placement estimates once the ECO has
  shown it an unrouted design.

The ECO (``flow/eco.tcl``, commit ce99938) now answers both on sign-off's
own parasitics: ``flow/shift_hold.tcl`` times the round's start database in
shift in a session of its own (the committed shift SDC, sign-off's SPEF at
all three corners), and a delay cell goes in front of each endpoint under
0.03 ns whose func setup slack is over 1.5 ns; and every driver over a
capacitance or slew limit on sign-off's parasitics goes up a size before the
repair. Its shift timing reproduced sign-off's worst figure (-0.2259 ns at
``u_ring.u_fetch_sync.stage1``). One round of it on a copy of this run's
routed database (``/var/cache/t-eco``, round 3 after the run's two, on 3
threads beside the run):

.. code-block:: text

   [INFO FLW-0980] setup 0.237 ns slow, 1.877 ns fast; hold 0.066 ns slow, 0.033 ns fast; 0 slew, 1 capacitance, 0 fanout misses; 40 shift hold misses
   [INFO FLW-0995] place30685: sg13g2_buf_1 to sg13g2_buf_2, over a limit on sign-off's parasitics
   [INFO FLW-0997] ECO round 3: 50 shift endpoints under 0.03 ns hold slack
   [INFO FLW-0999] ECO round 3: 50 delay cells for shift hold, 0 endpoints kept for func setup
   [INFO FLW-0983] ECO round 3, repair: 98 nets to reroute (47 of them had kept their wires through the repair)
   [INFO FLW-0986] ECO round 3: 0 router violations after detailed route
   [INFO FLW-0984] ECO round 3 took 64.2 min, after:
   [INFO FLW-0980] setup 0.239 ns slow, 1.878 ns fast; hold 0.066 ns slow, 0.033 ns fast; 0 slew, 0 capacitance, 0 fanout misses; 0 shift hold misses

The copy then went through the stock final steps (``do-finish do-gds``)
and a whole sign-off run from a clean clone of ce99938 beside the locked
limits (``signoff run signoff/sense.toml -D build=/var/cache/t-eco``, 8
threads, 03:50 to 04:55):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 421 s
   PASS  slack        42 of 42 items passed, 422 s
   PASS  clocks       13 of 13 items passed, 629 s
   PASS  drc          3 of 3 items passed, 3530 s
   FAIL  record       14 of 16 items passed, 0 s
         fail power_mw: 79.894, recorded as 77.611 (within 1.55)
         fail setup_slack_ns: 0.23892, recorded as -1.0465 (within 0.167)
   figures: bench_group_cycles=80 synth_cells=47243 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0202e+06 wire_length_um=3.8557e+06 power_mw=79.894 period_ns=8.333 setup_slack_ns=0.23892 hold_slack_ns=0.033209 timed_endpoints=28800 exceptions=10 excepted_endpoints=266 max_delays_ns=8.333
   SIGNOFF FAIL sense (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed, DRC, LVS, antennas, IR, slack at every
corner in both modes and electrical among them; record failed because that
clone's ``runs/signoff.csv`` still held the first closing run's figures
(setup -1.0465 ns). This is a database made by the closing run's flow plus
one round of the newer ECO script by hand, not a closing run: the design is
signed off only by a ``make signoff`` of one commit, which has not been run
with this ECO.

Routed register spread
----------------------

The tree stage aimed the ``clk`` registers at a spread under 0.35 ns at
slow, and the second closing run's routed database spread them over
0.475 ns. Both databases of that run were timed at slow in func, each
register's clock pin read once with propagated clocks, SRAMs left out: the
tree's database (``4_cts.odb``) on the flow's own placement estimate
(``flow/set_rc.tcl``), the final database on sign-off's extraction of ECO
round 2's start (``eco_parasitics/round_2``). These are analysis sessions on
that run's files, beside the third closing run, and not part of the flow.

.. list-table::
   :header-rows: 1

   * - figure (6,163 registers on ``clk``, slow)
     - tree, placement estimate
     - routed, extracted
   * - least / mean / most (ns)
     - 2.897 / 3.004 / 3.250
     - 2.445 / 2.692 / 2.920
   * - spread (ns)
     - 0.352
     - 0.475
   * - routed less estimated, per register (ns)
     - 
     - -0.498 to -0.058, mean -0.313, standard deviation 0.069
   * - the same, registers at x 0 to 500 um / 2,500 to 3,000 um
     -
     - -0.271 / -0.386
   * - the same, 244 registers under 2.55 ns routed / 198 over 2.85 ns
     -
     - -0.413 / -0.161

The estimate was 0.31 ns late on average, and unevenly so: the spread is
what the estimate's error left after the tree had balanced the registers on
it. The error is in the clock wires. ``flow/set_rc.tcl`` keeps the kit's
clock-wire figures (2.486 ohm and 0.145 fF per um), to which the tree was
built, while the router laid the 3,150 clock nets (182 mm) on Metal2 23.5%,
Metal3 50.0%, Metal4 13.2% and Metal5 13.3% of their length (read from that
run's ``6_final.def``). With the kit's layer resistances and the fitted
capacitances of ``flow/set_rc.tcl`` that mix gives 1.54 ohm and 0.159 fF per
um: the estimate's resistance is 1.6 times the routed one, so every long
clock wire read slow, the more so the longer it was. On the clock input, for
one, the estimate gave the ``clk`` port's wire 0.399 ns and the extraction
0.240 ns. The error grew from west to east (last table row but one); its
placement by branch was not traced further.

The fix that this gives, not yet run: clock wires at 1.54 ohm and
0.159 fF per um (times 1.12 at slow and 0.88 at fast, as for signal wires),
so that the tree and its trim buffers balance the registers on the wires
that the router lays. It changes every clock arrival of the flow, so it
waits for a closing run of its own; the sign-off clock checks pass without
it (13 of 13 in the second closing run).

Third closing run
-----------------

``make signoff RECORD=1`` on a clean clone of commit 8310858 (the ECO of
ce99938, the respin fix of bb66763, an empty pending list) in
``/work/closing3``, beside the locked limits, with an empty ``HOME``, from
05:52 on 26 December. The flow repeated the second closing run exactly up
to detailed route (same thread count, same figures), and the ECO then
answered both of that run's open classes in its first round.

.. list-table::
   :header-rows: 1

   * - stage
     - ends
     - result
   * - synthesis, floorplan, placement
     - 06:06
     - 55,233 placed cells; 6,936 ties removed; 168 spare clusters
   * - clock tree and its repair
     - 06:13
     - as in the second closing run: 1,084 delay buffers on 680 early leaves,
       SRAM clock pins 0.358 to 0.450 ns ahead of the register mean, 154
       plus 180 shift delay cells; 61,572 cells
   * - global route and its repair
     - 06:32
     - setup -1.514 ns before repair, +0.145 ns after; hold -0.044 ns; no
       slew, capacitance or overflow
   * - detailed route
     - 07:01
     - 0 violations
   * - ECO round 1
     - 07:29
     - shift hold and sizing on sign-off's parasitics, see below
   * - ECO round 2, final report and GDS
     - 07:40
     - nothing to repair
   * - base sign-off and own checks (8 threads)
     - 09:00
     - SIGNOFF PASS; DRC took 73 minutes

.. code-block:: text

   [INFO FLW-0980] setup -0.070 ns slow, 1.877 ns fast; hold -0.150 ns slow, -0.037 ns fast; 8 slew, 1 capacitance, 0 fanout misses; 45 shift hold misses
   [INFO FLW-0995] place30685: sg13g2_buf_1 to sg13g2_buf_2, over a limit on sign-off's parasitics
   [INFO FLW-0997] ECO round 1: 56 shift endpoints under 0.03 ns hold slack
   [INFO FLW-0999] ECO round 1: 56 delay cells for shift hold, 0 endpoints kept for func setup
   [INFO FLW-0983] ECO round 1, repair: 171 nets to reroute (91 of them had kept their wires through the repair)
   [INFO FLW-0986] ECO round 1: 0 router violations after detailed route
   [INFO FLW-0984] ECO round 1 took 27.6 min, after:
   [INFO FLW-0980] setup 0.238 ns slow, 1.880 ns fast; hold 0.067 ns slow, 0.034 ns fast; 0 slew, 0 capacitance, 0 fanout misses; 0 shift hold misses
   [INFO FLW-0993] ECO round 2: nothing to repair

Five drivers went up a size on sign-off's parasitics (FLW-0995: four
``sg13g2_a21oi_1`` and ``place30685``). Sign-off of the base:

.. code-block:: text

   SIGNOFF PASS sense: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_group_cycles=80 synth_cells=47243 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0203e+06 wire_length_um=3.8544e+06 power_mw=79.892 period_ns=8.333 setup_slack_ns=0.23824 hold_slack_ns=0.033882 timed_endpoints=28800 exceptions=10 excepted_endpoints=266 max_delays_ns=8.333
   PASS  slack        42 of 42 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  clocks       13 of 13 items passed, 656 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  lvs          11 of 11 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 4398 s

.. list-table::
   :header-rows: 1

   * - worst slack (ns), sign-off
     - slow
     - typ
     - fast
   * - setup, func
     - +0.238
     - +1.427
     - +1.878
   * - hold, func
     - +0.067
     - +0.050
     - +0.034
   * - hold, shift
     - +0.067
     - +0.050
     - +0.034
   * - hold, shift, second closing run
     - -0.226
     - -0.123
     - -0.100

The worst capacitance is now ``place29641/X`` at 298.9 fF against 300, and
the worst slew ``u_whiten_mem.u_macro/A_DIN[51]`` at 0.585 ns against 0.595
at slow. IR drop is 0.107% on VSS (1.29 mV) and 0.079% on VDD. The own
checks passed on the base:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 1067 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
     utilization            pass        51.8 % (52 % wanted, 51 to 53 taken)
     aspect                 pass        1.999 (2819.04 x 1409.94 um core, 1.9 to 2.2)
     spare share            pass        3.20 % (32616 of 1020326 um2, 2 to 4 % taken for about 3 %)
     spare reach            pass        farthest 83.1 um (_64178_), 0 cells over 100 um
   MEASURE LAYOUT PASS: every item

The run as a whole failed (``make`` exit 2) on revision B: the respin script
looked for the AND gate that drives ``u_ring.clear_pivot_fault`` and found
the ECO's new shift hold cell in front of that register instead
(``[ERROR FLW-1008] eco_shift_1_28 is no AND``), so the respin, its views and
its own checks were not built, and its sign-off failed on the missing
database. The respin trials had run on bases without the ECO's shift cells.
The script now walks back through buffers and delay cells to the gate
(commit 503827c), and revision B was built again on this run's base from a
clean clone of that commit (``runs/respin.rst``). The base's rows of
``runs/signoff.csv`` come from this run.

The mutant check passed its bars with five survivors, listed by the run:
``configs_in_use[whiten_config]`` inverted in ``u_regs.whiten_held``, the
first stage of ``u_regs.u_whiten_req_sync`` without reset, ``u_gather.step[1]``
stuck at 1 on the idle assignment, ``u_gather.group_take`` stuck at 0 in the
coil count, and ``u_gather.g_lane[1].u_lane.mix_valid`` without reset
(``runs/mutant_survivors.rst``).
