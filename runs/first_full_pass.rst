First full pass
===============

``make signoff RECORD=1`` ran once on a clean clone of commit 5a13b4f, with an
empty ``HOME``, from 12:50 to 15:03 on 25 December. It rebuilt every stage
from the RTL into ``build/route``, streamed the GDS, ran ``signoff run
signoff/sense.toml`` over every check in ``func`` and ``shift`` at the slow,
typical and fast corners, and then the own checks. The clone lay outside the
working tree, so the lock check had no locked files beside it and printed N/A.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (min)
     - result
   * - synthesis
     - 1.4
     - 47,257 cells, 692,024 um2
   * - floorplan
     - 0.5
     - core 2819.04 x 1409.94 um, 51.8% starting utilization
   * - placement
     - 9.1
     - 8 chains of 810 and 811 scan flops, 156 spare clusters
   * - clock tree and its repair
     - 3.0
     - setup and hold met with 0.3 ns and 0.1 ns margins (placement
       parasitics)
   * - global and detailed route
     - 29.3
     - no overflow; 13,910 router violations after the first pass, 0 after
       the last; no antenna violation
   * - ECO (two rounds)
     - 42.4
     - see below
   * - final report and GDS
     - 3.2
     - 67,106 standard cells, 1,058,140 um2, 56.4% utilization

Global route, with no repair there, read setup -0.36 ns on 29 endpoints, hold
misses on 92, and 42 slew, 6 capacitance and 5 fanout misses. The ECO stage
(``flow/eco.tcl``) read the routed database at 1.12 and 0.88 times the nominal
extracted capacitance, as sign-off does:

.. list-table::
   :header-rows: 1

   * - ECO
     - setup (ns)
     - hold (ns)
     - slew misses
     - capacitance misses
     - fanout misses
   * - routed
     - -0.812
     - -0.083
     - 123
     - 14
     - 7
   * - after round 1
     - -2.948
     - +0.013
     - 219
     - 70
     - 1
   * - after round 2
     - -1.236
     - +0.024
     - 206
     - 59
     - 2

Each round repaired 8 to 31 cells and then routed every signal net again on
the updated global route, and the reroute, not the repair, moved the figures.
The first round's reroute lengthened enough nets to lose 2.1 ns of setup. An
incremental reroute that kept the unchanged wires was tried on the same
database and gave 444,534 router violations after its first pass, so it was
stopped. The ECO as it stands fixes hold and harms everything else; it stays
in the flow only because hold needed it.

Sign-off
--------

``SIGNOFF FAIL sense (not signed off): 21 passed; failed: structure, crossings,
routing, drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
levels, faults, record``

.. list-table::
   :header-rows: 1

   * - checks
     - verdict
   * - design, size, bench, coverage, mutants, gatesim, equiv, rtl
     - pass (bench 17 of 17, coverage 99.5% of lines and 99.2% of branches,
       mutants 90% and 90%, gatesim 24 of 24)
   * - placement, macros, grid, antenna, lvs, parasitics, corners
     - pass
   * - power, ir
     - pass: 79.8 mW on the sustained workload, static drop 0.155%
       (1.86 mV) fed at 840 VDD and 784 VSS points of the chip's TopMetal2
       straps
   * - sdc, constrained, exceptions, goals
     - pass (bench_group_cycles 80)
   * - slack
     - ``func`` met at every corner: setup +0.084, +1.258 and +1.731 ns, hold
       +0.118, +0.060 and +0.003 ns (slow, typical, fast); ``shift`` hold
       missed
   * - structure, crossings
     - failed on configuration: two scan lockup latches and 129 crossings were
       not listed. With the entries of commit f6ab4d5 both pass on this build
       (``signoff run --only structure,crossings``, 7 of 7 and 8 of 8 items)
   * - routing, drc
     - failed, nearly all on minimum area
   * - clocks, electrical
     - failed
   * - lock, record
     - N/A: the clone had no locked files beside it, and this run wrote
       ``runs/signoff.csv``

Misses
------

Each stands in ``signoff/pending`` with its figure, apart from the routing
and drc misses, which the checked ECO fix below removes.

.. code-block:: text

   rules/Min_Area/Metal2: 15588 in build/signoff/routing/violations.txt
   rule/M2.d: 50391 of 'Min. Metal2 area (µm²) = 0.144'
   hold/shift/slow_1p08V_125C: -1.0823 ns (at least 0), u_ring.whiten_data[8]$_DFF_P_/Q
     to u_regs.whiten_data[8]$_DFF_P_/D; 118 of 13888 endpoints miss
   port_skew/shift/slow_1p08V_125C/scan_clk: 1.3466 ns (at most 1.2),
     u_ring.committed_weight[5]$_DFF_PN0_/CLK at 2.344, mean 3.69; 323 of 748 port registers over
   slew/func/slow_1p08V_125C: 106 pins over; worst u_alias_bank_1.u_macro/A_DIN[29] 1.257 ns
     (at most 0.5952)
   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The minimum-area markers come from the ECO, which wrote its database after
extract_parasitics, and extraction drops the router's patches. The run of the
pre-ECO database of an earlier floorplan (commit 7937f06) passed routing and
drc, so the markers were not there before the ECO. Commit 0cd2441 writes each
round's database before extracting it.

The shift-mode misses share one cause. In shift both clock muxes pass
``scan_clk``, and the ring tree, short and unbalanced against the core tree,
reaches the ring registers 1.35 ns before the port registers' mean, so every
ring-to-core path misses hold and every ring output misses output hold.
Commit 0d6cc63 chains tree buffers after the ring mux until the two trees'
register means agree in shift; measured at the tree with placement
parasitics, the ring mean moves from 2.664 to 4.351 ns against a core mean of
4.283 ns. The same commit gives far clock sinks their own buffer, which
covers the one clock pin over the slew limit.

The SRAM pin slews and capacitances sit on the aliased banks, whose nets run
through the island's channels for longer than the placement estimate that the
tree's repair saw. The ECO's repair cannot see them either, because it
estimates new wire as none (EST-0027). The scan outputs need a buffer after
the AND gate that holds them low outside test mode.

ECO write order, checked
------------------------

The ECO of commit 0cd2441, which writes each round's database before its
extraction, was run on a copy of this pass's routed database
(``build/ecofix``). Its rounds read exactly the figures of the table above,
as the flow repeats to the bit. ``signoff run --only routing,drc`` on the
result: routing passed, with no minimum-area, spacing or notch miss left
(``nothing fails under the pending row sense:routing:rules/Min_Area/*``, and
the same for the other two rows), and drc found no marker outside the
macros (the six rows of ``signoff/pending`` for them failed as empty, and
were removed).

Not run or not judged
---------------------

- The ECO's own timing read setup -1.236 ns on the database that sign-off
  timed at +0.084 ns. The difference has not been traced.
- The fixes of commits 0cd2441 and 0d6cc63 have not been through a full pass.
- In the run, ``make check-x`` passed (8 control outputs known on every edge
  for 300 ring clock cycles after reset), while ``make check-scan`` and
  ``make check-layout`` failed on faults of their own: the chain trace did
  not pass the AND gate that now holds each scan output low outside test
  mode, and the layout measurement looked for the floorplan in the default
  build folder. Both scripts were mended (commit 66b2c03) and run
  again on the run's final database: ``SCAN SHIFT PASS: 8 chains, 1067 shift
  cycles`` and ``MEASURE LAYOUT PASS: every item`` (51.8% starting
  utilization, aspect 1.999, all pins on their edges, spare share 3.01% of
  the final cell area, farthest cell 84.2 um from a cluster, no signal wire
  above Metal5 and nothing on TopMetal2). With ``BAD=1`` each still fails:
  the scan check, with D and SCD of ``u_ring.committed_weight[1]`` swapped,
  reads ``SCAN SHIFT FAIL: 1 of 8 chains``, and the layout check, with 10
  spare clusters removed and a TopMetal2 wire added (commit 4403bc1, whose
  writer had stopped on a routed database), reads ``MEASURE LAYOUT FAIL: 2
  items fail`` (farthest cell 274.4 um from a cluster, one net on
  TopMetal2).

Clock trees on the final database, with extracted parasitics
(``make check-layout``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (ns)
     - skew (ns)
   * - clk
     - slow
     - 6,177
     - 1.855 to 3.382
     - 1.527
   * - ring_clk
     - slow
     - 326
     - 1.326 to 1.403
     - 0.077
   * - scan_clk
     - slow
     - 6,503
     - 2.350 to 4.205
     - 1.855
   * - clk
     - fast
     - 6,177
     - 0.896 to 1.657
     - 0.761
   * - ring_clk
     - fast
     - 326
     - 0.580 to 0.618
     - 0.038
   * - scan_clk
     - fast
     - 6,503
     - 0.977 to 1.978
     - 1.001

The SDC sets no clock slew limit; sign-off's own limit of 150 ps at the
typical corner is in the clocks check above.
