Revision B, metal-only respin
=============================

Revision B changes the output rounding to round half to even and adds the
sticky pivot-fault bit in ``STATUS[1]`` (``doc/interface.rst``). The RTL
change is ``eco/revision_b.patch``; ``make respin`` applies it to a copy,
synthesizes the copy as the reference of the equivalence check, and runs
``flow/respin.tcl`` on the base's final database as the fill stage of the
flow variant ``respin``, followed by the stock report and GDS steps.

Revision B of the layout with the SRAM pin diodes
-------------------------------------------------

The base is the layout with an antenna diode beside each SRAM pin
(``runs/closure.rst``, Layout with the SRAM pin diodes). Revision B on it was
made in the clean clone of that closing run (``/work/closing8``, 28
December) at commit 5ce07ea, whose flow and patch are those of 629bc95:
``make respin handoff check-xor BUILD=build/route NUM_CORES=6`` (09:27 to
09:48) and ``make views-respin``, whose views are committed in dfb4dee. The
diodes are the base's and stay as they are: a metal-only change adds none.

.. code-block:: text

   [INFO FLW-1010] spare_135_flop_0 joins the chain between u_gather.ctx_tag\[29\]$_DFF_P_ and u_loader.half_tag\[0\]\[13\]$_DFF_P_, 33.0 um from the one to the other through it, clock leaf clknet_leaf_300_core_clk_regs
   [INFO FLW-1020] STATUS read of bit 1: decode _40102_, acceptance NOT net26721, in front of u_ring.ring_out_data\[1\]$_DFF_P_
   [INFO FLW-1012] 21 spare cells used, 78 nets touched
   [INFO FLW-1015] 0 router violations after detailed route
   [INFO ANT-0002] Found 0 net violations.

The rounding change takes a NOR and a mux in each of spare_1, spare_16 to
spare_19 and spare_35 to spare_37 (16 gates); the pivot-fault bit takes
spare_135_flop_0 and spare_135_mux on the core side and spare_150_mux,
spare_150_nor and spare_150_inverter on the ring side: 21 spare cells. The
reroute left no antenna fault for ``check_antennas``, so no spare buffer was
taken for one. ``handoff/xor.txt`` of the same build:

.. code-block:: text

   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 116, Metal2.drawing 535, Via1.drawing 232, Via2.drawing 553, Metal3.drawing 273, Via3.drawing 60, Metal4.drawing 40, Via4.drawing 17, Metal5.drawing 8

``make check-xor BAD=1`` was not run on this build.

Sign-off at dfb4dee in the same clone, ``signoff run
signoff/sense_respin.toml --out build/signoff_respin -j 6 --record``
(09:50 to 10:52), with the base's final database of the same build as
``[frozen] start`` and the views of dfb4dee compared by ``rebuilt``, then the
own checks (6 threads) and the hand-off SDC check:

.. code-block:: text

   SIGNOFF PASS sense_respin: 31 passed; not applicable: levels, faults, record
   figures: bench_group_cycles=80 synth_cells=48751 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0478e+06 wire_length_um=3.923e+06 power_mw=79.722 period_ns=8.333 setup_slack_ns=0.19415 hold_slack_ns=0.028913 timed_endpoints=28962 exceptions=10 excepted_endpoints=290 max_delays_ns=8.333
   PASS  antenna      1 of 1 items passed, 386 s
   PASS  frozen       12 of 12 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 2956 s
   PASS  goals        5 of 5 items passed, 0 s
   SCAN SHIFT PASS: 8 chains, 1072 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
   MEASURE LAYOUT PASS: every item
   deck ran in 1276 s
   ANTENNA GDS PASS: no gate over a limit
   HANDOFF SDC PASS: 24 port slacks within 0.05 ns of sign-off's

``frozen`` found no change beyond its allowances in each of its twelve
items, and the goals ``cells_added``, ``cells_moved`` and ``cells_removed``
read 0. Setup at slow (+0.1942 ns) and the worst hold (+0.0289 ns, shift,
fast) are within 0.3 ps of the base's (+0.1942, +0.0292 ns); power 79.72 mW
against the base's 79.71; IR drop 0.077% on ``VSS`` and 0.080% on ``VDD``;
clock slew 73.0 ps at typ; port skew on ``clk`` at slow 0.159 ns. The run
wrote revision B's rows of ``runs/signoff.csv``. Mutants: 26 of 30 caught in
all and 18 of 20 in control (one more proved equivalent). Revision B has a
sixth survivor that the base does not: 98, ``u_gather.g_lane[1].u_lane.mix_valid``
never reset (``runs/mutant_survivors.rst``).

Revision B of the layout with the transfer tags
-----------------------------------------------

The base is the layout built again from the RTL with the transfer tags
(``runs/closure.rst``, Layout with the transfer tags). Revision B on it was
made in the clean clone of that closing run (``/work/closing7``, 27
December), on the base's routed and final databases, at commit d67227a:
``make respin handoff check-xor BUILD=build/route NUM_CORES=6`` (22:16 to
22:36) and ``make views-respin``, whose views are committed in
25b1342. The patch (``eco/revision_b.patch``) makes the same changes as
release 1.0.1's, with new context. On this netlist ``flow/respin.tcl``
needed three changes before it ran through (``runs/closure.rst``): the read
acceptance of bit 0 is found on a base whose read terms meet in an OR
(f580c69), the select is tapped ahead of a buffer with 8 loads (2a35a5f),
and a net that breaks an antenna rule after the reroute gives its spare
loads to a spare buffer beside its driver (d67227a).

.. code-block:: text

   [INFO FLW-1010] spare_135_flop_0 joins the chain between u_gather.ctx_tag\[29\]$_DFF_P_ and u_loader.half_tag\[0\]\[13\]$_DFF_P_, 33.0 um from the one to the other through it, clock leaf clknet_leaf_300_core_clk_regs
   [INFO FLW-1020] STATUS read of bit 1: decode _40102_, acceptance NOT net26721, in front of u_ring.ring_out_data\[1\]$_DFF_P_
   [INFO FLW-1012] 21 spare cells used, 78 nets touched
   [INFO FLW-1015] 0 router violations after detailed route
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-1022] spare_36_buffer drives the spare loads of u_output.round_sticky\[5\], 87.72 um from its driver
   [INFO FLW-1023] 0 router violations after the antenna split
   [INFO ANT-0002] Found 0 net violations.

The rounding change takes a NOR and a mux in each of spare_1, spare_16 to
spare_19 and spare_35 to spare_37 (16 gates) and spare_36_buffer for the
antenna (17 in all); the pivot-fault bit takes spare_135_flop_0 and
spare_135_mux (2) on the core side, and spare_150_mux, spare_150_nor and
spare_150_inverter (3) on the ring side, where the status read is
NOR(forward, NOT decode). 22 spare cells in all.

``handoff/xor.txt`` of the same build, and ``make check-xor BAD=1`` on the
same two files afterwards, which must fail:

.. code-block:: text

   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 120, Metal2.drawing 571, Via1.drawing 245, Via2.drawing 556, Metal3.drawing 280, Via3.drawing 73, Metal4.drawing 43, Via4.drawing 16, Metal5.drawing 7
   XOR FAIL: 4 layers outside the metal stack differ (Activ.drawing 6, GatPoly.drawing 7, Cont.drawing 46, pSD.drawing 1)

Sign-off at 25b1342 in the same clone, ``signoff run
signoff/sense_respin.toml --out build/signoff_respin -j 6 --record``
(22:36 to 23:15), with the base's final database of the same build as
``[frozen] start`` and the views of 25b1342 compared by ``rebuilt``:

.. code-block:: text

   SIGNOFF PASS sense_respin: 31 passed; not applicable: levels, faults, record
   figures: bench_group_cycles=80 synth_cells=48751 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0278e+06 wire_length_um=3.8975e+06 power_mw=79.713 period_ns=8.333 setup_slack_ns=0.039707 hold_slack_ns=0.031769 timed_endpoints=28962 exceptions=10 excepted_endpoints=290 max_delays_ns=8.333
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  frozen       12 of 12 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 653 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  goals        5 of 5 items passed, 0 s

``frozen`` found 0 changes in each of its twelve items, and the goals
``cells_added``, ``cells_moved`` and ``cells_removed`` read 0. Setup at slow
(+0.0397 ns) and the worst hold (+0.0318 ns, shift, fast) are within 0.4 ps
of the base's (+0.0398, +0.0321 ns); power 79.71 mW against the base's
79.70; IR drop 0.077% on ``VSS`` and 0.082% on ``VDD``; clock slew 69.5 ps
at typ; port skew on ``clk`` at slow 0.134 ns. ``synth_cells`` (48,751)
counts the synthesis of the patched RTL, the reference of ``equiv``. The
run wrote revision B's rows of ``runs/signoff.csv``. The same five mutants
survive as on the base.

Own checks on revision B and its hand-off SDC check in the same shell:

.. code-block:: text

   chain 2: 816 registers, 256 bits compared, pass
   SCAN SHIFT PASS: 8 chains, 1072 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
   MEASURE LAYOUT PASS: every item
   HANDOFF SDC PASS: 24 port slacks within 0.05 ns of sign-off's

The largest port-slack difference was 0.5 ps (shift, slow and typ, output
setup at ``scan_out[1]``).

Revision B of release 1.0.1
---------------------------

The base of release 1.0.1 is the layout built again from the RTL with the
configuration request fix (``runs/closure.rst``, Layout after the
configuration request fix). Revision B on it was made in the clean clone of
that closing run (``/work/closing6``, 27 December), on the base's routed and
final databases that its ``make final`` had left, at commit 0f55f2a, whose
flow files are those of aef2315 and c551408: ``make respin handoff
check-xor BUILD=build/route NUM_CORES=6`` (13:39 to 14:05, with the base's
hand-off views written again on the way) and ``make views-respin``. The
views so made are committed in 8480016. The base's views written again were
byte-identical to the committed ones (25e6eed), as were the respin's to the
files of 8480016.

.. code-block:: text

   [INFO FLW-1019] 0 scan inputs kept on u_regs.pivot_fault_hold after its functional loads moved
   [INFO FLW-1010] spare_131_flop_0 joins the chain between u_loader.accepted_weight\[7\]$_DFF_P_ and u_loader.accepted_weight\[23\]$_DFF_P_, 107.5 um from the one to the other through it, clock leaf clknet_leaf_252_core_clk_regs
   [INFO FLW-1020] STATUS read of bit 1: decode _40382_, acceptance _26519_, in front of eco_shift_1_42
   [INFO FLW-1012] 21 spare cells used, 79 nets touched
   [INFO FLW-1014] 58 wires taken out, 79 nets to route
   [INFO FLW-1015] 0 router violations after detailed route
   [INFO ANT-0002] Found 0 net violations.

The rounding change takes a NOR and a mux in each of spare_2, spare_14 to
spare_18 and spare_34 and spare_35 (16 gates); the pivot-fault bit takes
spare_131_flop_0 and spare_131_mux (2) on the core side, and spare_147_mux,
spare_147_nand and spare_147_inverter (3) on the ring side, in front of
bit 1 of the ring read data. The flop's leaf, ``clknet_leaf_252_core_clk_regs``,
clocks registers of the design (aef2315); on the respin of ce6f3d9 the leaf
nearest the flop clocked spare flops alone, and sign-off's ``frozen``
counted its buffer as added to the tree (``runs/closure.rst``).

``handoff/xor.txt`` of the same build, and ``make check-xor BAD=1`` on the
same two files afterwards (20 s), which must fail:

.. code-block:: text

   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 122, Metal2.drawing 398, Via1.drawing 204, Via2.drawing 394, Metal3.drawing 213, Via3.drawing 72, Metal4.drawing 41, Via4.drawing 14, Metal5.drawing 6
   XOR FAIL: 4 layers outside the metal stack differ (Activ.drawing 6, GatPoly.drawing 7, Cont.drawing 46, pSD.drawing 1)

Sign-off at 8480016 in the same clone, ``signoff run
signoff/sense_respin.toml --out build/signoff_respin -j 4 --record``
(14:08 to 15:01, beside the 14-thread flow of the release run), with the
base's final database of the same build as ``[frozen] start`` and the views
of 8480016 compared by ``rebuilt``:

.. code-block:: text

   SIGNOFF PASS sense_respin: 31 passed; not applicable: levels, faults, record
   figures: bench_group_cycles=80 synth_cells=48107 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0298e+06 wire_length_um=4.0607e+06 power_mw=79.737 period_ns=8.333 setup_slack_ns=0.025869 hold_slack_ns=0.034871 timed_endpoints=28800 exceptions=10 excepted_endpoints=268 max_delays_ns=8.333
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       12 of 12 items passed, 383 s
   PASS  clocks       13 of 13 items passed, 665 s
   PASS  equiv        6 of 6 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 2845 s
   PASS  ir           2 of 2 items passed, 2979 s
   PASS  goals        5 of 5 items passed, 0 s

``frozen`` found 0 changes in each of its twelve items (ports, placement,
base layers, clock tree, pins, pin order, outline, TopVia1 to TopMetal2,
and no unused exception), and the goals ``cells_added``, ``cells_moved``
and ``cells_removed`` read 0. Setup at slow (+0.0259 ns) and hold at fast
(+0.0349 ns) are within 0.6 ps of the base's (+0.0264, +0.0349 ns); power
79.74 mW against the base's 79.73; IR drop 0.103% on ``VSS`` and 0.063% on
``VDD``; clock slew 98.8 ps at typ; port skew on ``clk`` at slow 0.146 ns.
``synth_cells`` (48,107) counts the synthesis of the patched RTL, the
reference of ``equiv``, not the layout, which has the base's cells. The run
wrote revision B's rows of ``runs/signoff.csv`` (release 1.0's rows were
there before). Five mutants survive, the same five as on the base.

Own checks on revision B and its hand-off SDC check in the same shell:

.. code-block:: text

   chain 3: 812 registers, 256 bits compared, pass
   SCAN SHIFT PASS: 8 chains, 1068 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
   MEASURE LAYOUT PASS: every item
   HANDOFF SDC PASS: 24 port slacks within 0.05 ns of sign-off's

The largest port-slack difference was 0.4 ps (shift, typ, output setup).

In the release run of 1.0.1 (``make signoff RECORD=1`` on a clean clone of
8480016, ``runs/closure.rst``, Release run of 1.0.1) revision
B was built again on the freshly built base with the same tool lines and
counts, its GDS has no layer that differs from the one above, and its
sign-off repeated these figures (SIGNOFF PASS, 31 passed, ``frozen`` 12 of
12, goals met), as did its own checks and hand-off SDC check. The release
bars on that build (``signoff run signoff/sense_respin.toml --release``)
gave ``SIGNOFF PASS sense_respin: 32 passed; not applicable: levels,
faults``, with ``record`` 16 of 16.

At 2282c57 revision B's steps and the hand-off files run again on a change
of their inputs' content rather than their dates. In the release run's
build, at b5c5f17, ``make respin handoff check-xor BUILD=build/route
NUM_CORES=6`` (15 min; no hash files existed, so every step ran) gave the
same tool lines (21 spare cells, 79 nets touched, 0 router violations), a
GDS in which ``scripts/xor_layers.py`` found no layer that differs from the
release run's (``metal and via layers changed: none``), byte-identical LEF
and Liberty views, and hand-off SDCs that differ from the release run's
only in the commit line of their header. In the closing run's build, with
every tracked file touched as a fresh checkout leaves them, ``make respin
handoff`` then did nothing in 1.3 s; a comment added to
``scripts/xor_layers.py`` remade only ``handoff/xor.txt``, one added to
``flow/respin.tcl`` put the respin out of date (``make -q``), and one added
to the RTL rewrote the patched copy's hash.

Release 1.0
-----------

The run recorded below is revision B in the release run of release 1.0: ``make signoff
RECORD=1`` on a clean clone of commit 374ec16 (release 1.0) in
``/work/closing4``, beside the locked limits, with an empty ``HOME``, which
built the base and then, on 6 threads beside the base's sign-off, ``make
respin``, ``make handoff``, ``make check-xor``, ``signoff run
signoff/sense_respin.toml --record`` and the own checks on revision B. Its
tool lines below are that run's; the rerun at 503827c on the third closing
run's base gave the same lines and figures (Rerun at 503827c, below).
Earlier runs are kept below it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - gates
   * - round half to even, both components of four pixels
     - a NOR of LSB and sticky and a mux that selects the guard or the tied
       low input, in each of spare_2, spare_16 to spare_19 and spare_34 to
       spare_36
     - 16
   * - sticky pivot-fault bit
     - spare_130_flop_0 (the bit), spare_130_mux (set and hold),
       spare_146_mux (the STATUS read data)
     - 3

No cell is added, moved or removed. The flop joins the free slot of the
clock leaf ``clknet_leaf_249_core_clk_regs`` and the scan chain that passes
its cluster, between ``u_gather.last_word[4]`` and ``u_gather.last_word[0]``,
so that chain is one flop longer (812 registers).

.. code-block:: text

   [INFO FLW-1019] 1 scan inputs kept on u_regs.pivot_fault_hold after its functional loads moved
   [INFO FLW-1010] spare_130_flop_0 joins the chain between u_gather.last_word\[4\]$_DFF_PN0_ and u_gather.last_word\[0\]$_DFF_PN0_, 59.7 um from the one to the other through it, clock leaf clknet_leaf_249_core_clk_regs
   [INFO FLW-1012] 19 spare cells used, 75 nets touched
   [INFO FLW-1014] 56 wires taken out, 75 nets to route
   [INFO FLW-1015] 0 router violations after detailed route
   [INFO ANT-0002] Found 0 net violations.

Layer XOR
---------

``make check-xor`` (``scripts/xor_layers.py``) on the base's and the
respin's final GDS of the release run (``handoff/xor.txt``):

.. code-block:: text

   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 122, Metal2.drawing 587, Via1.drawing 255, Via2.drawing 637, Metal3.drawing 326, Via3.drawing 88, Metal4.drawing 50, Via4.drawing 20, Metal5.drawing 10

Every layer up to and including Cont (Activ, GatPoly, Cont: 0 shapes), and
TopMetal1 and TopVia1, is identical. ``make check-xor BAD=1`` on the same
two files, which moves one logic cell of the respin by a site in a copy,
fails as it must (run on the release run's files after that run, 36 s):

.. code-block:: text

   XOR FAIL: 4 layers outside the metal stack differ (Activ.drawing 6, GatPoly.drawing 7, Cont.drawing 46, pSD.drawing 1)

Sign-off
--------

``signoff run signoff/sense_respin.toml --record`` in the release run (6
threads, 13:18 to 14:25 on 26 December), from the base's final database of
the same build as ``[frozen] start``:

.. code-block:: text

   SIGNOFF PASS sense_respin: 31 passed; not applicable: levels, faults, record
   figures: bench_group_cycles=80 synth_cells=49076 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0203e+06 wire_length_um=3.8641e+06 power_mw=79.904 period_ns=8.333 setup_slack_ns=0.23827 hold_slack_ns=0.033877 timed_endpoints=28806 exceptions=10 excepted_endpoints=268 max_delays_ns=8.333
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       12 of 12 items passed, 824 s
   PASS  equiv        6 of 6 items passed, 1188 s
   PASS  slack        42 of 42 items passed, 709 s
   PASS  electrical   19 of 19 items passed, 695 s
   PASS  clocks       13 of 13 items passed, 846 s
   PASS  lvs          11 of 11 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 3994 s
   PASS  goals        5 of 5 items passed, 0 s

The frozen table found no change to ports, placement, base layers, clock
tree, pins, pin order, outline or the TopVia1 to TopMetal2 layers, and the
goals ``cells_added``, ``cells_moved`` and ``cells_removed`` read 0. Setup
at slow (+0.238 ns) and hold at fast (+0.034 ns) are the base's own to
within 0.1 ps. The committed views of revision B (``views/respin``) matched
the run's own (``rebuilt``). The base passed in the same run (SIGNOFF PASS,
30 passed; ``runs/closure.rst``, Release run), so both revisions are signed
off at one commit. The run wrote both revisions' rows of
``runs/signoff.csv``, the same figures as the rows it replaced.

Own checks on revision B:

.. code-block:: text

   chain 3: 812 registers, 256 bits compared, pass
   SCAN SHIFT PASS: 8 chains, 1068 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
   MEASURE LAYOUT PASS: every item

With the release bars on the same build afterwards (``signoff run
signoff/sense_respin.toml --release``, ``runs/closure.rst``, Release run):
``SIGNOFF PASS sense_respin: 32 passed; not applicable: levels, faults``.

Rerun at 503827c
----------------

Before the release, revision B was built again from a clean clone of commit
503827c in ``/work/respin4``, with the third closing run's results folder
linked in: ``make respin handoff check-xor RESPIN_BASE=<the base's
6_final.odb> NUM_CORES=6``, then ``signoff run signoff/sense_respin.toml
--record`` (6 threads, 09:01 to 10:20) and the own checks. The respin's
tool lines, the XOR counts and the ``BAD=1`` result were those above, and
``scripts/xor_layers.py`` later found no difference on any layer between
its GDS and the release run's. Sign-off then had no committed views to
compare:

.. code-block:: text

   SIGNOFF PASS sense_respin: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       12 of 12 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 4331 s
   PASS  goals        5 of 5 items passed, 0 s

Third closing run
-----------------

In the third closing run itself the respin script stopped before its first
route:

.. code-block:: text

   [INFO FLW-1010] spare_130_flop_0 joins the chain between u_gather.last_word\[4\]$_DFF_PN0_ and u_gather.last_word\[0\]$_DFF_PN0_, 59.7 um from the one to the other through it, clock leaf clknet_leaf_249_core_clk_regs
   [ERROR FLW-1008] eco_shift_1_28 is no AND

The script takes the gate in front of ``u_ring.clear_pivot_fault`` to be the
AND that gates the clear with the mirror bit, and the base's ECO had put a
shift hold delay cell (``eco_shift_1_28``) between the two. The earlier
trials ran on bases without the ECO's shift cells, so they never met it.
The script now walks back through buffers and delay cells to the gate, for
that register and for the read mux of ``u_ring.ring_out_data[1]``
(``logic_driver``, commit 503827c). In that run revision B's sign-off
and own checks then failed on the missing database.

Second closing run
------------------

``make signoff RECORD=1`` on a clean clone of commit e8008c1 built the base
to GDS and then, on 6 threads beside the base's sign-off, ``make respin``,
``make handoff``, ``make check-xor``, ``signoff run
signoff/sense_respin.toml --record`` and the own checks on revision B.

Changes (second closing run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - gates
   * - round half to even, both components of four pixels
     - a NOR of LSB and sticky and a mux that selects the guard or the tied
       low input, in each of spare_2, spare_16 to spare_19 and spare_34 to
       spare_36
     - 16
   * - sticky pivot-fault bit
     - spare_130_flop_0 (the bit), spare_130_mux (set and hold),
       spare_146_mux (the STATUS read data)
     - 3

No cell is added, moved or removed. The flop joins the free slot of the
clock leaf ``clknet_leaf_249_core_clk_regs`` and the scan chain that passes
its cluster, between ``u_gather.last_word[4]`` and ``u_gather.last_word[0]``,
so that chain is one flop longer.

.. code-block:: text

   [INFO FLW-1010] spare_130_flop_0 joins the chain between u_gather.last_word\[4\]$_DFF_PN0_ and u_gather.last_word\[0\]$_DFF_PN0_, 59.7 um from the one to the other through it, clock leaf clknet_leaf_249_core_clk_regs
   [INFO FLW-1012] 19 spare cells used, 74 nets touched
   [INFO FLW-1014] 55 wires taken out, 74 nets to route
   [INFO FLW-1015] 0 router violations after detailed route
   [INFO ANT-0002] Found 0 net violations.

Which spare flop the script takes depends on the base's placement (spare_145
on the base of 59b0667, spare_130 here), so ``[frozen] except`` in
``signoff/sense_respin.toml`` names the spare flops by pattern; the goals
``cells_added``, ``cells_moved`` and ``cells_removed`` hold every cell.

Layer XOR (second closing run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-xor`` (``scripts/xor_layers.py``) on the base's and the
respin's final GDS of the run:

.. code-block:: text

   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 109, Metal2.drawing 470, Via1.drawing 213, Via2.drawing 463, Metal3.drawing 243, Via3.drawing 72, Metal4.drawing 44, Via4.drawing 22, Metal5.drawing 11

Every layer up to and including Cont (Activ, GatPoly, Cont: 0 shapes), and
TopMetal1 and TopVia1, is identical. ``make check-xor BAD=1`` on the same
two files, which moves one logic cell of the respin by a site in a copy,
fails as it must (42 s):

.. code-block:: text

   XOR FAIL: 4 layers outside the metal stack differ (Activ.drawing 6, GatPoly.drawing 7, Cont.drawing 46, pSD.drawing 1)

Sign-off (second closing run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sense_respin.toml --record`` in the run, from the
base's final database of the same build (``[frozen] start``):

.. code-block:: text

   SIGNOFF FAIL sense_respin (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
   figures: bench_group_cycles=80 synth_cells=49076 die_area_um2=4.0661e+06 core_area_um2=3.9747e+06 cell_area_um2=1.0194e+06 wire_length_um=3.8636e+06 power_mw=79.904 period_ns=8.333 setup_slack_ns=0.2366 hold_slack_ns=-0.2267 timed_endpoints=28806 exceptions=10 excepted_endpoints=268 max_delays_ns=8.333

   PASS  frozen       12 of 12 items passed, 708 s
   PASS  equiv        6 of 6 items passed, 1048 s
   PASS  bench        17 of 17 items passed, 436 s
   PASS  lvs          11 of 11 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 4146 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  electrical   17 of 19 items passed, 553 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place30685/X 306.3 fF (at most 300)
   FAIL  slack        39 of 42 items passed, 558 s
         fail hold/shift/slow_1p08V_125C: -0.2267 ns (at least 0), u_regs.fetch_request$_DFF_PN1_/Q to u_ring.u_fetch_sync.stage1$_DFF_PN0_/D; 16 of 13890 endpoints miss, by 1.399 ns in all

The two failing classes are the base's own, with the same pins and nearly
the same figures (``runs/closure.rst``, second closing run); equivalence with
the patched RTL, the frozen table against the base (ports, placement, base
layers, clock tree, pins, pin order, outline) and the goals ``cells_added``,
``cells_moved`` and ``cells_removed`` at 0 passed, and so did every other
check. The run wrote the first ``sense_respin`` rows of
``runs/signoff.csv``.

Own checks on revision B in the same run: the four-state reset check passed
(``XCHECK PASS``); the scan shift and the layout measures failed.

.. code-block:: text

   chain 2: does not reach scan_out[2] after 539 registers
   chain 3: forks after 652 registers
   chain 3: does not reach scan_out[3] after 652 registers
   SCAN SHIFT FAIL: chain trace stopped with status 1 (see build/own_respin/scan/trace.log)
     utilization            fail        floorplan database build/route/results/ihp-sg13g2/sense/respin/2_floorplan.odb is missing
     spare share            pass        3.20 % (32616 of 1019397 um2, 2 to 4 % taken for about 3 %)
     spare reach            pass        farthest 83.1 um (_64178_), 0 cells over 100 um
   MEASURE LAYOUT FAIL: 3 items fail

The scan failure is a fault of the respin script, not of the trace: the
sticky flop takes the functional loads of ``u_regs.pivot_fault_hold``, and
one of them, the hold buffer ``hold32705``, drove both the data and the scan
input of ``u_regs.status_data[3]``. Moving the buffer moved that chain link
to the new flop, so chain 2 lost its tail and chain 3, into which the flop
was spliced, forked. Sign-off does not trace chains, and the equivalence
check compares functional mode only, so only this own check saw it. The
script now puts the scan inputs of moved hold buffers back on the register
that they followed (``flow/respin.tcl``, FLW-1019, commit bb66763). The
layout measures looked for a floorplan database beside the respin's final
database; the respin's own checks now take the base's (``FLOORPLAN_ODB``).

Rerun with the scan fix
~~~~~~~~~~~~~~~~~~~~~~~

``make respin`` at commit bb66763 on a copy of the same base database
(``RESPIN_BASE``, 6 threads, beside other runs), then the own checks and
the layer XOR on its result, and ``signoff run signoff/sense_respin.toml
--only equiv,frozen,goals,slack,electrical,routing,antenna,lvs,clocks`` from
a clean clone of bb66763 (DRC, taking over an hour, was not run on it):

.. code-block:: text

   [INFO FLW-1019] 1 scan inputs kept on u_regs.pivot_fault_hold after its functional loads moved
   [INFO FLW-1012] 19 spare cells used, 75 nets touched
   chain 3: 812 registers, 256 bits compared, pass
   SCAN SHIFT PASS: 8 chains, 1068 shift cycles
   XCHECK PASS: 8 control outputs known on every edge for 300 ring_clk cycles after reset
   MEASURE LAYOUT PASS: every item
   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 109, Metal2.drawing 470, Via1.drawing 211, Via2.drawing 471, Metal3.drawing 247, Via3.drawing 72, Metal4.drawing 43, Via4.drawing 22, Metal5.drawing 11
   PASS  frozen       12 of 12 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  lvs          11 of 11 items passed, 913 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  clocks       13 of 13 items passed, 282 s
   FAIL  slack        39 of 42 items passed (the base's shift hold, -0.22674 ns at slow)
   FAIL  electrical   17 of 19 items passed (the base's place30685/X, 306.3 fF)
   ERROR goals        3 of 5 items passed (cells_added, cells_moved, cells_removed 0; bench_group_cycles and die_area_um2 unmeasured in a partial run)

Every chain shifts, the one with the new flop 812 registers long; the
frozen table reports 0 cells added, moved, removed or resized and 140 nets
rerouted. This rerun is not a closing run of its own.

First trial, on the base of 59b0667
-----------------------------------

The run recorded here started from the routed base of commit 59b0667
(``build/base``, its ``6_final.odb`` written without the ECO stage), because
the closing run's base was not routed in time. It was run at commit 9e1beaf
with ``make respin RESPIN_BASE=<copy of that 6_final.odb> NUM_CORES=4``.

Changes (trial)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - gates
   * - round half to even, both components of four pixels
     - a NOR of LSB and sticky and a mux that selects the guard or the tied
       low input, in each of spare_14 to spare_18 and spare_34 to spare_36
     - 16
   * - sticky pivot-fault bit
     - spare_145_flop_0 (the bit), spare_145_mux (set and hold),
       spare_151_mux (the STATUS read data)
     - 3

No cell is added, moved or removed. The flop joins the free slot of the
clock leaf ``clknet_leaf_287_core_clk_regs`` (8 loads after it) and the scan
chain that passes its cluster, between ``u_regs.whiten_entry[4]`` and
``u_regs.whiten_data[10]``, so that chain is one flop longer.

.. code-block:: text

   [INFO FLW-1010] spare_145_flop_0 joins the chain between u_regs.whiten_entry\[4\]$_DFF_P_ and u_regs.whiten_data\[10\]$_DFF_P_, 100.4 um from the one to the other through it, clock leaf clknet_leaf_287_core_clk_regs
   [INFO FLW-1012] 19 spare cells used, 74 nets touched
   [INFO FLW-1014] 55 wires taken out, 74 nets to route
   [INFO FLW-1015] 0 router violations after detailed route
   [INFO ANT-0002] Found 0 net violations.

The first trial of the script left one antenna miss on the new flop's output
net (Metal3, ratio 283 against 200), on the long scan link that the first
splice made. The script now splices the flop between two chain flops that
lie 100.4 um apart through it, and the recorded run has no antenna
violation.

Layer XOR (trial)
~~~~~~~~~~~~~~~~~

``scripts/xor_layers.py`` on the base's and the respin's final GDS (55 s):

.. code-block:: text

   XOR PASS: no layer outside the metal stack differs; metal and via layers changed: Metal1.drawing 239, Metal2.drawing 788, Via1.drawing 414, Via2.drawing 864, Metal3.drawing 480, Via3.drawing 150, Metal4.drawing 87, Via4.drawing 33, Metal5.drawing 16

Every layer up to and including Cont, and TopMetal1 and TopVia1, is
identical. With ``--bad`` the script moves one logic cell of the respin by a
site in a copy and fails, as it must:

.. code-block:: text

   XOR FAIL: 4 layers outside the metal stack differ (Activ.drawing 6, GatPoly.drawing 7, Cont.drawing 46, pSD.drawing 1)

Sign-off (trial)
~~~~~~~~~~~~~~~~

``signoff run signoff/sense_respin.toml -D build=<that build>`` at commit
9e1beaf, with the frozen table checked in a run of its own against the
base's final database (the first run had no ``-D base`` and could not find
the start database). The whole run ended:

.. code-block:: text

   SIGNOFF FAIL sense_respin (not signed off): 25 passed; failed: frozen, slack, clocks, electrical, goals, record; not applicable: rebuilt, levels, faults

Frozen failed there on the missing start database, and the goals
``cells_added``, ``cells_moved`` and ``cells_removed`` had no figure for the
same reason; record had no row of ``sense_respin`` in ``runs/signoff.csv``.
DRC passed (3 of 3). The items:

.. code-block:: text

   PASS  frozen       12 of 12 items passed (the run of its own, with -D base)
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  slack        32 of 42 items passed
   FAIL  electrical   6 of 19 items passed
   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.52998 ns (at most 0.5), u_loader.in_last$_DFF_P_/CLK at 2.377, mean 2.907

The slack, electrical and clocks misses are the base's own (the base of
59b0667 has the old clock tree and no ECO); no respin cell or net is in a
violation report. The first trial's STA of the respin's nets gave setup at
least 0.878 ns at slow and hold at least 0.321 ns at fast.

Not run in the trial
~~~~~~~~~~~~~~~~~~~~

- The respin of the closing run's base, and therefore the release run that
  builds both revisions at one commit.
- The own checks (scan shift through all 8 chains, four-state reset,
  layout measures) on revision B.
