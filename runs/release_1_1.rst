Release 1.1 closure
===================

The flow of these trials is that of commits 49eaa6b to 0e95cff. It was not
run to sign-off, and the flow from commit a3bc360 on builds with release
1.0's clock tree and ECO again (``runs/closure.rst``, Layout after the
configuration request fix), so the trials below are repeated only by a
checkout of 0e95cff.

Release 1.1 keeps the RTL, the testbench and the vectors of release 1.0
(commit 374ec16) and changes the flow from the clock tree on: the tree's
cells and wires, its balance on sign-off's extraction, the electrical margin
of the routed ECO, and the hand-off constraints. Every trial below starts from
release 1.0's placement (``3_place.odb`` of a rebuild of 374ec16, byte for byte
the placement of the release run's flow, md5 dd1a1633...) and was run on this
machine on 26 December with the commands named in each section. The committed
flow places the same way: the placement that ``.ci/run`` built at commit
e7dfe55 has every one of the 55,344 instances with 1.0's master and location,
and the same clock nets, by a dump of both databases, though the two files
differ in their bytes.

Release 1.0 as rebuilt
----------------------

The baseline is a rebuild of 374ec16 from that placement at the release run's
14 flow threads (``make final``, then ``signoff run --only
parasitics,power,electrical,clocks,slack``). It repeats the release run:
setup +0.238 ns and hold +0.067 ns at slow after the ECO, 79.9 mW.

.. list-table:: Release 1.0, routed, sign-off's extraction at slow
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` register arrivals (6,163 registers, SRAMs apart)
     - 2.445 to 2.918 ns, mean 2.692, spread 0.473 ns
   * - ``ring_clk`` register arrivals (326)
     - 1.195 to 1.358 ns, spread 0.163 ns
   * - ``scan_clk`` in shift (6,489)
     - 2.904 to 3.630 ns, spread 0.727 ns
   * - SRAM clock pins ahead of the ``clk`` register mean
     - 0.170 to 0.570 ns (before the ECO; the ECO does not move them)
   * - trim buffers
     - 1,084 in front of 680 leaf buffers

Power by group (``make power-groups`` on that database and its sign-off
power table):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock trees: leaf buffers (all ``sg13g2_buf_16``)
     - 662
     - 14.0
   * - clock trees: ``sg13g2_buf_16`` above the leaves
     - 1,352
     - 11.8
   * - clock trees: other cells above the leaves (dummy loads, smaller buffers)
     - 608
     - 1.3
   * - trim buffers
     - 1,084
     - 2.6
   * - scan flops
     - 6,823
     - 22.3
   * - SRAMs
     - 14
     - 9.3
   * - the rest of the logic, delay cells included
     - 51,658
     - 18.7
   * - total
     - 62,201
     - 79.9

Electrical margin at slow (``make check-margin`` on the same pair): 11
capacitance and 4 slew pins stand above 90% of their limit, none over it.

.. list-table:: Release 1.0, worst ratios to the limit at slow
   :header-rows: 1

   * - pin
     - value
     - limit
     - ratio
   * - ``place29641/X`` (``sg13g2_buf_1``)
     - 298.9 fF
     - 300 fF
     - 99.6%
   * - ``u_gather.alias_capture[89]$_DFF_P_/Q``
     - 298.6 fF
     - 300 fF
     - 99.5%
   * - ``place27593/X``
     - 289.0 fF
     - 300 fF
     - 96.3%
   * - ``u_whiten_mem.u_macro/A_DOUT[9]``
     - 61.2 fF
     - 64 fF
     - 95.6%
   * - ``u_whiten_mem.u_macro/A_DIN[51]``
     - 0.585 ns
     - 0.595 ns
     - 98.3%
   * - ``u_whiten_mem.u_macro/A_DIN[52]``
     - 0.572 ns
     - 0.595 ns
     - 96.1%
   * - ``u_sens_bank_0.u_macro/A_ADDR[4]``
     - 0.554 ns
     - 0.595 ns
     - 93.1%
   * - ``u_sens_bank_1.u_macro/A_DIN[19]``
     - 0.547 ns
     - 0.595 ns
     - 91.8%

Clock tree at the tree stage
----------------------------

Release 1.0 left ``CTS_BUF_LIST`` unset, so the tree builder characterised
and placed ``sg13g2_buf_16`` everywhere, added dummy loads to even the leaf
loads, and built on the kit's clock-wire figure (2.486 ohm per um). Each
trial below is the tree stage alone (``make do-cts`` of ORFS on release
1.0's placement, with the settings named), judged on placement estimates:
the spread at slow by ``scripts/clock_spread.tcl``, the cell counts, the
arrivals at typ and the clock group of ``report_power`` at typ (default
activity, so a figure to compare trials with, not the workload's power) by
``scripts/tree_report.tcl``. The trunk estimate of these trials is 0.5 ohm
per um on Metal4 and Metal5 (the technology LEF's 0.103 ohm a square at
0.21 um).

.. list-table::
   :header-rows: 1

   * - trial
     - buffers the builder uses
     - dummy loads
     - sized after the tree
     - trims
     - spread at slow
     - mean at typ
     - clock power at typ
   * - release 1.0 (200 um spacing)
     - buf_16
     - yes
     - none
     - 1,084
     - 0.310 ns
     - 1.866 ns
     - 20.2 mW
   * - d400, d600, d900 (spacing in um)
     - buf_8, buf_16
     - yes
     - every buffer from buf_4
     - 3,184, 1,622, 3,091
     - 0.544, 0.391, 0.318 ns
     - 2.299, 1.977, 2.040 ns
     - 12.5, 10.7, 12.6 mW
   * - e4
     - buf_4
     - yes
     - none
     - 1,144
     - 0.347 ns
     - 2.133 ns
     - 12.2 mW
   * - e8
     - buf_8
     - yes
     - none
     - 427
     - 0.363 ns
     - 1.801 ns
     - 14.2 mW
   * - e16L
     - buf_16
     - yes
     - leaf buffers
     - 338
     - 0.322 ns
     - 1.720 ns
     - 15.6 mW
   * - e16L2 (trims per tree node)
     - buf_16
     - yes
     - leaf buffers
     - 261
     - 0.322 ns
     - 1.721 ns
     - 15.6 mW
   * - e8Ln
     - buf_8
     - no
     - leaf buffers
     - 426
     - 0.333 ns
     - 1.825 ns
     - 10.1 mW
   * - **e16Ln**
     - buf_16
     - no
     - leaf buffers
     - 156
     - 0.323 ns
     - 1.704 ns
     - 10.6 mW
   * - e16Gn
     - buf_16
     - no
     - leaf buffers, and trunk buffers from buf_8 to a 0.12 ns target
     - 645
     - 0.319 ns
     - 1.732 ns
     - 9.5 mW
   * - e16Lnd (clusters up to 100 um)
     - buf_16
     - no
     - leaf buffers
     - 230
     - 0.320 ns
     - 1.688 ns
     - 10.2 mW

All trials from e4 on use 600 um between tree buffers. Sizing every tree
buffer down to its slew target (d400 to d900) breaks the balance that the
builder made with its own buffer, and the trim stage then needs 1,600 to
3,200 buffers; the spacing changes the number of tree buffers by little
(1,746 to 1,773), because most of them are branch points, not repeaters.
Building with one small buffer (e4, e8) keeps the balance but slows the tree.
Dummy loads cost about 5 mW of the clock group (e16L2 against e16Ln); without
them the builder's leaves carry their own loads and the sizing of each leaf
buffer to its load (``sg13g2_buf_4``, or ``buf_8`` where a load would see
more than 0.18 ns at slow) evens the delays as well. Placing the trims at the
highest tree node whose leaves all lack a whole stage (e16L2) took 77 of
e16L's 338. The worst register clock-pin slew at typ was 0.127 ns on the
estimate for every trial without dummy loads, against the limit of 150 ps.

e16Ln became candidate A and e16Lnd candidate B.

Routed candidates
-----------------

Both candidates went from the tree stage through global route (repair on
global-route parasitics, ``flow/grt_repair.tcl``), detailed route and
sign-off's extraction (``signoff run --only parasitics``, the ECO's round 0),
with the trunks held to Metal4 and Metal5 (``set_routing_layers -clock
Metal4-Metal5``, which the global router applies to clock nets that drive no
register). Global route left no overflow on either layer (Metal4 13.4% and
Metal5 19.4% used, 0 / 0 / 0 overflow in the final congestion report of A).

.. list-table:: Extracted at slow before the ECO (``scripts/clock_spread.tcl`` on round 0)
   :header-rows: 1

   * - figure
     - release 1.0
     - A (e16Ln)
     - B (e16Lnd)
   * - setup, hold after repair at global route
     - +0.145, -0.044 ns
     - +0.138, +0.101 ns
     - +0.059, +0.100 ns
   * - cells after global route
     - 61,930
     - 59,807
     - 59,794
   * - ``clk`` registers, least to most
     - 2.446 to 2.920 ns
     - 2.165 to 2.761 ns
     - 2.136 to 2.686 ns
   * - mean, spread
     - 2.692, 0.474 ns
     - 2.384, 0.595 ns
     - 2.329, 0.551 ns
   * - ``ring_clk`` spread
     - 0.163 ns (final)
     - 0.310 ns
     - 0.316 ns

The new trees reach the registers 0.3 ns earlier, but route wider than
their estimate. ``scripts/clock_decompose.py`` on A (placement estimate
against round 0) splits the change of each register's arrival into cells
(mean -0.186 ns, sd 0.038) and wires (mean +0.045 ns, sd 0.048); the late
tail comes from a few trunk nets of the last tree levels whose wire delay was
estimated at 0.01 to 0.05 ns and extracted at 0.09 to 0.24 ns:

.. code-block:: text

   clknet_7_26__leaf_core_clk_regs   5 loads  0.018 -> 0.159 ns  routed 1,201 um, half-perimeter 501 um
   clknet_7_14__leaf_core_clk_regs   5 loads  0.050 -> 0.191 ns  routed 1,972 um, half-perimeter 779 um
   clknet_3_2_0_core_clk_regs        8 loads  0.039 -> 0.237 ns  routed 1,311 um, half-perimeter 794 um

Over the 405 trunk nets longer than 50 um the routed length is 1.09 times the
half-perimeter at the median, but up to 2.7 times on these. A fit of sign-off's
extracted resistance over the 691 trunk nets (``scripts/clock_nets.py --fit``
on the routed DEF and the round-0 SPEF) gives 0.44 ohm per um on Metal4 and
on Metal5 and 20.0 ohm a via (median error 0.3%), with 25 to 46 vias a net,
against the 0.5 ohm per um and no vias of the estimate; capacitance fits at
0.140 and 0.175 fF per um at slow. Per net that is 1.17 to 1.45 ohm per um on
the nets over 400 um and 1.89 over all of them.

Candidate B was stopped after its round-0 extraction, to give its threads to
A's ECO: its tree and routed spread were those of A within 0.05 ns.

Balance on sign-off's extraction
--------------------------------

The ECO (``flow/eco.tcl``) reads sign-off's extraction of the database it
starts from, as before, and now also measures the ``clk`` register arrivals
by leaf and the SRAM clock pins at slow. Where the registers spread over
0.35 ns, or an SRAM leads the register mean by less than 0.3 or more than
0.5 ns, the round balances before its repairs:

- every leaf with a register more than 0.30 ns before the latest register
  gets ``sg13g2_buf_2`` trims below its leaf buffer, a trim for every 0.1 ns
  it lacks, so that the leaf buffer drives only the trim and the trunk above
  keeps the wire that was extracted;
- an SRAM that leads by more than 0.5 ns, on the register mean moved by these
  trims, gets trims in front of its clock pin, and one that leads by less
  than 0.3 ns has its tap moved to the branch buffer of the ungated tree
  whose extracted arrival, with the tap's estimated delay, lands nearest
  0.4 ns ahead of the mean.

Removing trims is left to the tree stage. The round then sizes, repairs and
routes as before, and its end reads the extraction of the new database. Up to
three rounds run; a round starts only where the last extraction left a miss,
the clock band and the SRAM window included.

Trial A, round 1 (``FLW-1040`` and ``FLW-1042`` of the round's log):

.. code-block:: text

   clk registers 2.165 to 2.761 ns (mean 2.384, spread 0.595 ns), SRAM lead 0.319 to 0.507 ns
   ECO round 1: 14 drivers a size up and 3 buffered for the 90% margin
   ECO round 1: latest leaf 2.760 ns, goal 2.510 ns; 2266 trim buffers below 1099 early leaves and 30 in front of SRAMs, 0 SRAM taps moved
   ECO round 1 took 31.6 min, after:
   setup 0.146 ns slow, 1.890 ns fast; hold -0.069 ns slow, -0.018 ns fast; 0 slew, 0 capacitance pins over 90%, 0 fanout misses; 4 shift hold misses
   clk registers 2.509 to 2.859 ns (mean 2.627, spread 0.351 ns), SRAM lead 0.293 to 0.414 ns

That round's goal was 0.25 ns behind the latest leaf's mean. It was set to
0.30 ns behind the latest register for rounds 2 and 3 of A and for trial C,
which needs fewer trims for the same band. Trial C (the committed tree
estimate, 1.2 ohm per um) routed at 0.468 ns before the ECO, and its round 1
took 780 trims below 685 leaves and 9 in front of SRAMs and moved 3 SRAM taps:

.. code-block:: text

   clk registers 2.205 to 2.673 ns (mean 2.383, spread 0.468 ns), SRAM lead 0.130 to 0.524 ns
   ECO round 1: latest leaf 2.673 ns, goal 2.373 ns; 780 trim buffers below 685 early leaves and 9 in front of SRAMs, 3 SRAM taps moved
   ECO round 1 took 35.4 min, after:
   setup 0.141 ns slow, 1.942 ns fast; hold 0.003 ns slow, -0.017 ns fast; 2 slew, 0 capacitance pins over 90%, 0 fanout misses; 5 shift hold misses
   clk registers 2.354 to 2.731 ns (mean 2.478, spread 0.377 ns), SRAM lead 0.255 to 0.533 ns

The latest register moved 0.058 ns later in that round, so C stayed out of
the band and the SRAM window after one round. Its round 2 put 234 more trims
below 234 leaves and 6 in front of SRAMs and moved one more tap (1,305 trims in
all by then, against A's 2,548); it was still routing when this record was
written.

Three failures were met and fixed on the way, each in a trial:

- The trims and buffers were created before ``global_route
  -start_incremental``, so the incremental router did not see their nets and
  the round stopped with unrouted nets (FLW-0985). The incremental route now
  starts before the first change, and FLW-0985 names the nets.
- A shift-hold delay cell on an SRAM address pin stopped round 2 of A
  (ODB-0372), because the SRAM pin buffers' nets are fixed. The cell now goes
  in front of the buffer that drives the fixed net.
- A moved SRAM tap chose as its new source a trim of another SRAM's tap that
  had just been removed (ODB-0440). Trims of the ECO are no longer sources,
  and only the tap's own buffers and trims are removed.
- The leaf walk counted an antenna diode on a leaf net as a register (the
  1.907 ns "register" of A's first count). Diodes are left out.

Power
-----

Sign-off's power run (``signoff run --only power``) on trial A's database
after ECO round 1, split by ``make power-groups``:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 cells
     - release 1.0 mW
     - trial A cells
     - trial A mW
   * - clock trees: leaf buffers
     - 662
     - 14.0
     - 662 (642 ``sg13g2_buf_4``)
     - 3.7
   * - clock trees: ``sg13g2_buf_16`` above the leaves
     - 1,352
     - 11.8
     - 397
     - 7.9
   * - clock trees: other cells above the leaves
     - 608
     - 1.3
     - 741 (``buf_4`` and ``buf_8``, no dummy loads)
     - 0.9
   * - trim buffers
     - 1,084
     - 2.6
     - 2,452
     - 5.1
   * - scan flops
     - 6,823
     - 22.3
     - 6,823
     - 22.1
   * - SRAMs
     - 14
     - 9.3
     - 14
     - 9.3
   * - the rest of the logic, delay cells included
     - 51,658
     - 18.7
     - 51,250
     - 18.6
   * - total
     - 62,201
     - 79.9
     - 62,339
     - 67.6

The leaf buffers gave 10.3 mW, the upper tree 4.3 mW (fewer and no dummy
loads); the trims of the ECO took back 2.5 mW. The leaf counts here are
the tree builder's ``clkbuf_leaf_*`` cells; the gated subtrees' leaves fall in
the second and third rows. Scan flops, SRAMs and the logic are within 0.2 mW
of 1.0, so nothing else in the breakdown points to a saving that the frozen
RTL allows; the scan flops' clock pins are 22 mW of it.

Electrical margin
-----------------

After ECO round 1 of trial A no pin stood above 90% of its capacitance or
slew limit at slow (``FLW-0980``, the same list that ``make check-margin``
judges). The round sized up 14 drivers (``sg13g2_buf_1`` to ``buf_2``,
``a21oi_1`` to ``a21oi_2``, scan flops to ``sdfrbpq_2``) and put a
``sg13g2_buf_4`` beside three SRAM outputs (``u_whiten_mem.u_macro/A_DOUT[9]``
and ``[10]``, ``u_sens_bank_0.u_macro/A_DOUT[18]``), which cannot be sized.

Trial A, round 2, from round 1's database and its extraction:

.. code-block:: text

   ECO round 2: latest leaf 2.848 ns, goal 2.559 ns; 96 trim buffers below 96 early leaves and 0 in front of SRAMs, 2 SRAM taps moved
   ECO round 2 took 27.3 min, after:
   setup 0.150 ns slow, 1.897 ns fast; hold 0.026 ns slow, -0.001 ns fast; 1 slew, 0 capacitance pins over 90%, 0 fanout misses; 1 shift hold misses
   clk registers 2.539 to 2.852 ns (mean 2.634, spread 0.313 ns), SRAM lead 0.306 to 0.421 ns

Round 2 moved the taps of ``u_sens_bank_0`` and ``u_sens_bank_5``, which led
the mean by 0.298 and 0.299 ns. After it, ``scripts/clock_spread.tcl`` on the
round's extraction gave, at slow:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - registers
     - release 1.0 (final)
     - trial A (ECO round 2)
   * - ``clk``, func
     - 6,163
     - 2.445 to 2.918 ns, mean 2.692, spread 0.473 ns
     - 2.539 to 2.852 ns, mean 2.634, spread 0.313 ns
   * - ``ring_clk``, func
     - 326
     - 1.195 to 1.358 ns, spread 0.163 ns
     - 1.033 to 1.346 ns, spread 0.312 ns
   * - ``scan_clk``, shift
     - 6,489
     - 2.904 to 3.630 ns, spread 0.727 ns
     - 3.079 to 3.558 ns, spread 0.479 ns
   * - SRAM clock pins ahead of the ``clk`` mean
     - 14
     - 0.170 to 0.570 ns
     - 0.306 to 0.421 ns

The ``clk`` band, the SRAM window and the insertion aim (mean below 2.69 ns)
are met in trial A; the trim count is not (2,548 in all, against far fewer
than 1,084), and setup at slow came out at +0.150 ns, under 1.0's +0.238 ns.
The ``ring_clk`` tree, which the ECO does not balance, routed at 0.312 ns
against 1.0's 0.163 ns. Round 3 added no trim, buffered the SRAM data pin
that round 2 left over its slew limit, and ended with a new hold miss at slow:

.. code-block:: text

   ECO round 3: 0 drivers a size up and 1 buffered for the 90% margin
   ECO round 3 took 27.3 min, after:
   setup 0.149 ns slow, 1.898 ns fast; hold -0.028 ns slow, 0.030 ns fast; 0 slew, 0 capacitance pins over 90%, 0 fanout misses; 1 shift hold misses
   clk registers 2.539 to 2.852 ns (mean 2.634, spread 0.313 ns), SRAM lead 0.306 to 0.421 ns

So trial A ends its three rounds with the clock band and the electrical margin
met and hold short by 0.028 ns at slow, which a fourth round or a larger hold
margin would have to take.

For the committed flow the ECO's round trigger and its timing repair now keep
release 1.0's margins: a round runs while setup at slow is under +0.24 ns or
hold under +0.034 ns, and ``repair_timing`` repairs setup to +0.24 ns and hold
to +0.044 ns. That change was made after the trials and has not run yet.

Sign-off's view of trial A after round 2
----------------------------------------

``signoff run --only power,electrical,clocks`` on the database of round 2:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sens_bank_6.u_macro/A_DIN[27] 0.7673 ns (at most 0.5952)
   PASS  power        5 of 5 items passed
   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 323.63 ps (at most 150), u_solver.ent_re[24]$_DFF_P_/CLK; 608 of 6489 pins over
   figures: power_mw=67.764

The clock slew comes from the ECO's trims: a ``sg13g2_buf_2`` below a leaf
buffer drives the whole leaf, where the tree stage had sized a ``buf_4`` or
``buf_8`` to keep 0.18 ns at slow (0.127 ns at typ on the estimate). The last
trim of each leaf now takes the leaf driver's size, and only the trims ahead
of it, which drive one buffer input, stay ``sg13g2_buf_2``. The SRAM data pin
was flagged by round 2's closing count (``1 slew ... over 90%``) and is one
that round 3 repairs. Power after round 2 was 67.8 mW, 0.2 mW over round 1's
with the 96 further trims.

Hand-off and pictures
---------------------

``make handoff`` now writes a stand-alone SDC for each revision, mode and
corner, and ``make check-handoff-sdc`` reads each in a fresh OpenSTA session
and compares its port slacks with sign-off's; its record on an earlier routed
database is ``runs/handoff_sdc.rst`` (all 24 slacks within 1 ps, ``BAD=1``
fails). ``make pictures`` draws ``doc/placement.png`` and
``doc/clock_tree.png``; the committed pictures come from the final database
of the release 1.0 rebuild, with arrivals on its sign-off extraction.

Where release 1.1 stands
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - state, with the run
   * - clock tree on the extraction
     - trial A: ``clk`` 0.313 ns, SRAM pins 0.306 to 0.421 ns ahead, mean
       2.634 ns after ECO round 2, but 2,548 trims and 608 register clock
       pins over 150 ps at typ; the committed flow (fitted trunk estimate,
       sized last trims) has not run end to end
   * - power
     - trial A: 67.8 mW against the 70 mW aim (79.9 mW in 1.0), the saving
       from the leaf buffers (10.3 mW) and the upper tree (4.3 mW), less
       2.5 mW of trims
   * - electrical margin
     - trial A: no pin above 90% after round 1, one SRAM data pin over its
       slew limit after round 2, none above 90% after round 3 (the ECO's
       count on sign-off's extraction; hold then -0.028 ns at slow)
   * - hand-off
     - stand-alone SDC and its check, pictures, README caveats and the cell
       count's reason are committed
   * - release
     - the closing run of the committed flow, its views, revision B on the
       new base and the release run have not run
