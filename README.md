# Novarupta-SENSE

Novarupta-SENSE is the SENSE parallel-imaging unfolding engine of a portable
MRI reconstruction chip. It takes the pre-whitened coil sensitivity maps and
aliased coil images of eight coils from the coil FFT block on a 64-bit
AXI4-Stream, solves a regularized 4x4 least-squares system for every group of
four folded pixels (whitening, Gram matrix, Cholesky factorization with a
table-interpolated reciprocal square root, forward and back substitution),
and sends each unfolded column in natural order on a 32-bit AXI4-Stream to
the image store. It is configured over the chip's register ring. The block is
flat (`sense`), in IHP SG13G2, with 14 SRAM macros, closed with
OpenROAD-flow-scripts at 120 MHz.

![routed layout](doc/layout.png)

The picture is the final GDS of the third closing run at commit 8310858 (`make picture`); the
release run's GDS of the base has the same shapes on every layer. It shows the
sensitivity banks along the north and south edges, the whitening and reorder
macros at their east ends, and the four aliased banks in one column in the
west, each pin edge facing one of its two channels.

![placement by unit](doc/placement.png)

![clk tree](doc/clock_tree.png)

Both pictures come from the final database of the rebuild of release 1.0
(`make pictures`, arrivals on sign-off's slow extraction), whose figures
equal the release run's. The placement shows the solver in the south half
between the aliased banks and the reorder memory, the two MAC lanes north
of it under the whitening memory, the loader west of the aliased column,
and the 168 spare clusters spread over the core. The tree picture gives each
tree cell's clock arrival at slow, from 0.67 ns at the mux to 2.918 ns at the
latest register, with the 1,084 trims of release 1.0 and the SRAM taps.

## Release

**Release 1.0 is commit 374ec16.** The release run, `make signoff RECORD=1`
on a clean clone of that commit with an empty `HOME` and the locked limits
beside it, built both revisions from the sources and signed both off:

| revision | what it is | sign-off | own checks |
|---|---|---|---|
| A, the base | the RTL frozen at db86bde, the flow's build to GDS | **SIGNOFF PASS**, 30 checks passed (the committed views compared by `rebuilt`); frozen, levels, faults and record not applicable | scan shift through all 8 chains, four-state reset check, layout measures: pass |
| B, the metal-only respin | the base's database with the patch in `eco/` put in by 19 spare cells, no cell added, moved or removed | **SIGNOFF PASS**, 31 checks passed (the frozen table against the base, equivalence with the patched RTL, the committed views, the goals of no cell added, moved or removed); levels, faults and record not applicable | scan shift through all 8 chains (one of them 812 registers long), four-state reset check, layout measures: pass |

The release bars were then applied to that run's build: `signoff run
signoff/sense.toml --release` and `signoff run signoff/sense_respin.toml
--release` gave **SIGNOFF PASS** for both (31 and 32 checks passed, with
`record` comparing the figures of `runs/signoff.csv`; nothing is pending).
The layer XOR of revision B against the base found no difference on any
layer through Cont (`runs/respin.rst`). The run's record is
`runs/closure.rst` (Release run) and `runs/respin.rst`; both revisions'
rows of `runs/signoff.csv` come from it. Release 1.0 stays buildable: `git
checkout 374ec16` and `make signoff RECORD=1` on a clean clone rebuild it;
a rebuild from its placement on 26 December repeated its figures (setup
+0.238 ns, hold +0.034 ns, 79.9 mW; `runs/release_1_1.rst`).

Release 1.1 is being closed (`runs/release_1_1.rst`). It keeps the RTL, the
testbench and the vectors of 1.0 and changes the flow from the clock tree
on: a tree of `sg13g2_buf_16` trunks on Metal4 and Metal5 without dummy
loads, leaf buffers sized to their loads, trims placed per tree node, the
`clk` tree balanced again on sign-off's extraction in the routed ECO with
trims below the leaf buffers and the SRAM taps moved, every driver above 90%
of a capacitance or slew limit sized up or buffered in the ECO, and a
stand-alone hand-off SDC per mode and corner. The flow has been run from 1.0's
placement in trials, not yet as a closing run, so the committed views are
still 1.0's, and a `make signoff` of this commit fails `rebuilt` until the
1.1 closing run's views are committed.

| figure | release 1.0 (its rebuild, whose sign-off figures equal the release run's) | release 1.1 trial A (after ECO round 2) |
|---|---|---|
| `clk` register arrivals at slow, extracted | 2.445 to 2.918 ns, spread 0.473 ns, mean 2.692 | 2.539 to 2.852 ns, spread 0.313 ns, mean 2.634 |
| SRAM clock pins ahead of the register mean, extracted | 0.170 to 0.570 ns | 0.306 to 0.421 ns |
| `ring_clk` registers, `scan_clk` registers in shift | spread 0.163 ns, 0.727 ns | spread 0.312 ns, 0.479 ns |
| trim buffers | 1,084 | 156 at the tree, 2,392 in the ECO |
| power, sustained workload | 79.9 mW | 67.8 mW |
| pins above 90% of a capacitance or slew limit | 15 (worst 99.6%) | 1 slew pin, over its limit: `u_sens_bank_6.u_macro/A_DIN[27]` 0.767 ns against 0.595; none after round 3, which left hold at -0.028 ns at slow |
| register clock-pin slew at typ (sign-off's `clocks`, limit 150 ps) | 69 ps | 323.6 ps; 608 of 6,489 pins over, behind the ECO's `sg13g2_buf_2` trims |
| setup, hold at slow and fast | +0.238 ns; +0.067, +0.034 ns | +0.150 ns; +0.026, -0.001 ns |

The trials ran the flow of commit 49eaa6b, with the differences that
`runs/release_1_1.rst` names for each. Trial A ran the tree of the committed
flow with the trunk estimate before its fit (0.5 ohm per um). The figures are those of its second ECO round
(`signoff run --only power,electrical,clocks` on that round's database); its
third round is in `runs/release_1_1.rst`. It fails sign-off's clock slew and one electrical item,
and its setup at slow is 0.088 ns below 1.0's, against the aim of none given
away. The committed ECO gives the trim that drives the registers the leaf
driver's size and keeps 1.0's setup and hold margins; neither change has run
yet.

## Status

Closed: both revisions are signed off at the release 1.0 commit, with the own
checks, the layer XOR, and the hand-off views of both revisions (GDS, LEF,
Liberty for `func` and `shift` at three corners, netlists, SPEF, SDC;
`doc/integration.rst`). Open: release 1.1, whose flow is committed and
judged in trials but not yet signed off (the closing run, its views, revision
B on the new base and the release run remain), and the items below.
`signoff/pending` is empty.

## Targets and measured results

Figures name the run that made them. "The release run" is `make signoff
RECORD=1` at commit 374ec16 (`runs/closure.rst`, `runs/signoff.csv`); its
base repeated the third closing run (commit 8310858) figure for figure.

| target | specification | measured | source |
|---|---|---|---|
| core clock, func | 8.333 ns at slow with 250 ps setup uncertainty and 5% OCV, hold at slow, typical and fast | setup +0.238 ns at slow, +1.427 typ, +1.878 fast; hold +0.067, +0.050, +0.034 ns; 79.9 mW on the sustained workload | sign-off, release run |
| scan shift | 40 ns | setup met; hold +0.067 ns slow, +0.050 typ, +0.034 fast | sign-off, release run |
| clock trees | register arrivals within 0.35 ns at slow, SRAM clock pins 0.3 to 0.5 ns ahead, port skew, clock slew | every clock item passes (port skew 0.097 ns on `clk`, clock slew 69 ps at typ); SRAM pins 0.358 to 0.450 ns ahead at the tree; routed `clk` register arrivals 2.152 to 2.625 ns at slow (0.473 ns, gated registers included), over the 0.35 ns aim | sign-off, tree log and `make handoff`, release run |
| group rate | at most 80 cycles a group | 80 cycles | sign-off bench, release run |
| cells | about 33,000 placed | 55,233 placed, 6,936 tie cells shared away; 1,020,326 um2 of cells at the end. The planned size was corrected at trial synthesis (`runs/trial_synthesis.rst`): the netlist holds 47,243 cells with two MAC lanes, because each multiplier maps to about twice the cells that the plan assumed in this kit, which has no full-adder cell. One lane would save about 10,000 cells but halve the throughput (160 cycles a group against the required 80), so it was not taken | flow log and sign-off, release run |
| outline | about 2:1 at 52% starting utilization | core 2819.04 x 1409.94 um (aspect 1.999), 51.8%; die 2838.24 x 1432.62 um | `make check-layout`, release run |
| spare cells | about 3% of cell area, every cell within 100 um of a cluster | 168 clusters, 3.20% of the final cell area, farthest cell 83.1 um | `make check-layout`, release run |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | routing check passes | sign-off, release run |
| static IR drop | 3% per rail | 0.107% on VSS (1.29 mV), 0.079% on VDD | sign-off, release run |
| DRC, LVS, antennas | clean | DRC, LVS, antennas and routing pass | sign-off, release run |
| mutants | 85% of 30 and 70% of 20 | pass, with five survivors (Open items) | sign-off, release run |
| coverage | 90% lines and branches | pass | sign-off, release run |
| revision B | spare cells only, under 30 gates a change, no cell added, moved or removed, layers through Cont unchanged | 16 and 3 gates; goals `cells_added`, `cells_moved`, `cells_removed` 0; XOR through Cont empty | sign-off of `sense_respin` and `make check-xor`, release run |
| pixel accuracy | stated in the plan | largest error of a part (real or imaginary) seen for condition numbers from 10 to 30 at R = 4: 1.35 LSB of Q4.12 with seed 1, 1.450 with seed 2 and 1.455 with seed 4; a measured figure, not a derived bound | `python3 model/accuracy.py --columns 1000 --seed N` |

## Open items

- Release 1.0's routed `clk` register arrivals spread 0.473 ns at slow
  against the aim of 0.35 ns (the clock checks of sign-off pass). Release
  1.1 balances on sign-off's extraction in the ECO; trial A reached 0.351 ns
  after its first round (`runs/release_1_1.rst`), and the release is not
  yet run.
- Trial A's ECO trims (`sg13g2_buf_2` driving whole leaves) gave 608
  register clock pins over sign-off's 150 ps slew limit at typ (worst
  323.6 ps). The committed ECO sizes the last trim of each leaf like the leaf
  driver (`sg13g2_buf_4` or `buf_8`); the fix has not run.
- Release 1.1 trial A needed 2,392 trims in the ECO on top of 156 at the
  tree, against the aim of far fewer than 1.0's 1,084. The routed trunks
  arrive up to 0.2 ns from their estimate on a few nets of the last tree
  levels, which the router lays at up to 2.7 times their half-perimeter on
  Metal4 and Metal5; the trunk estimate fitted to that trial's extraction
  (1.2 ohm per um, trial C) routed at 0.468 ns before the ECO against A's
  0.595 ns. The trim count of the committed flow is measured by the
  closing run.
- Five mutants survive the testbench, within the bars. Applied by hand to
  a copy of the RTL, none changed any output port in the bench's runs or in
  a random stress run, and no behaviour of the interface that they break
  was found, so no test was added (`runs/mutant_survivors.rst`).
- The stock repair at global route was not seen to stop again on this
  design; the mechanism given for DRT-9419 in `runs/closure.rst` is read
  from the message and the code path.
- After tie sharing, tied pins stand up to 40 um from their tie (FLW-0980
  of the placement stage).

## What sign-off left out

Sign-off passes with notes that say what a check left out or estimated. The
rebuild of release 1.0 from its placement (`signoff run` over every check on
26 December: 29 passed, `rebuilt` failed because that build wrote no hand-off
views) gave these, which the release run of 1.0 gave as well:

- `equiv` proves the final netlist equal to the synthesized one, register by
  register, with `scan_en` and `test_mode` at 0 only, and does not compare
  the eight `scan_out` ports. The scan path is covered by the own scan shift
  simulation, not by a proof.
- `rtl` matches the final netlist to the RTL by proof where the proof
  closes, and over 20,000 random cycles where it does not: 403 of 21,960
  compare points, among them the MAC lanes' `k1_high_q` products, rest on
  simulation only. Revision B was not rerun for this note in that session.
- `crossings` searched func mode only, takes an input that the SDC times
  against a clock as synchronous, and checks structure only; Gray coding,
  pulse widths and data stability are left to the testbench.
- `structure` lists two latches, the scan lockup latches.
- `electrical` counts antenna diodes as capacitance, not as fanout.
- `corners` scales one nominal extraction: the kit's rules have no corners,
  so maximum and minimum RC are its capacitance times 1.12 and 0.88.
- `routing`: the router's checker skips some LEF58_ENCLOSURE rules of the
  LEF, and nets with a non-default rule were held to the LEF's spacing.
- `drc` and `lvs` treat the SRAMs as black boxes, and `drc` did not check
  density.
- `power` takes its activity from a simulation without cell delays, so
  glitch power is left out.
- `ir` is static, with ideal supplies at the 840 `VDD` and 784 `VSS` feed
  points.
- `coverage` does not count 49 points in constant functions or in code that
  constants switch off.
- `mutants` lists five survivors (Open items).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout (with its Python module, `$PYTHON_EXE`), the IHP SG13G2 kit
(`$PDK_ROOT`), Python 3 with numpy, and ortools for the solver's schedule
generator.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`; synthesis, floorplan and placement, then the placement report, which prints placed WNS, TNS and hold at slow in both modes and fails on the SDC read, `check_setup`, the supply grid and `check_placement` but not on placed timing (the clocks are still ideal, and setup and hold are repaired after the tree); `make check-floorplan` and `signoff run --early` on the placed database; and `make check-crossing` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each rebuilt when the content of its inputs changes |
| `make signoff` | a clean build to GDS in `build/route` (14 threads) and the base's hand-off views, then side by side: `signoff run` over every check and the own checks on the base (8 threads, output in `build/signoff.log`), and revision B on it (`make respin`), the hand-off views, the layer XOR, `signoff run signoff/sense_respin.toml` and the own checks on revision B (6 threads); `RECORD=1` writes both revisions' rows of `runs/signoff.csv` |
| `make respin` | revision B: the patched RTL in a copy, its synthesis, and the metal-only ECO on the base's final database |
| `make views` | copies the LEF and Liberty views of both revisions from `make handoff` into `views/`, which sign-off's rebuilt check compares with a fresh build |
| `make handoff`, `make check-xor` | GDS, LEF, Liberty per corner and mode, netlists, SPEF and SDC of both revisions in `build/.../handoff`, and the layer XOR of base against respin (`BAD=1` moves one cell and must fail) |
| `make picture` | `doc/layout.png` from the final GDS |
| `make check-crossing` | the configuration request crossing of `sense_regs` and `sense_ring` with either synchronizer a ring cycle late and a second core reset swept over the cycles after the capture (`runs/crossing.rst`; `BAD=1` runs a ring side that acts on the request's edge and must fail) |
| `make own-checks` | the scan shift simulation, the four-state reset check and the layout figures |
| `make check-handoff-sdc` | reads each stand-alone hand-off SDC in a fresh OpenSTA session and compares its port slacks with sign-off's (`BAD=1` reads one that sources a missing file and must fail) |
| `make check-margin`, `make test-near-limit` | the ten worst capacitance and slew ratios at slow, failing above 90% (`BAD=1` shrinks a driver and must fail); the 90% list of `flow/electrical.tcl` against OpenSTA's violators |
| `make power-groups` | power of the sustained workload by group (tree leaves, upper tree, trims, scan flops, SRAMs, the rest) from sign-off's power table |
| `make pictures` | `doc/placement.png` (cells by unit, SRAMs named, spare clusters) and `doc/clock_tree.png` (the `clk` tree by arrival) from a final database |
| `openroad -exit scripts/clock_spread.tcl`, `scripts/clock_decompose.py`, `scripts/clock_nets.py`, `openroad -exit scripts/tree_report.tcl` | analyses, not checks: each register's and each clock pin's arrival at slow on one database (`SENSE_ODB`, `SENSE_SDC`, `SENSE_RC`, `SENSE_OUT`, `SENSE_TREE`); where two such timings differ along the tree; routed length per layer and extracted R and C of named nets, or their per-layer fit (`--fit`); tree cells by role, clock-pin slew and arrivals at typ at the tree stage (see each file's header) |
| `python3 model/gen_cases.py [--revision B]` | regenerates the testbench vectors in `tests/cases/` (`revb_*` for revision B) |

`build/` is a working folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | revision B's patch to the RTL |
| `tb/` | the top-level testbench, for both revisions (`+revision=B`) |
| `model/` | the bit-exact model, the double-precision reference, the vector generator and the accuracy analysis |
| `tests/` | generated vectors (`cases/`), the scan shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `synth/`, `flow/` | the Yosys script, the ORFS configuration and hooks, the ECO, respin and hand-off rules |
| `scripts/` | table and schedule generators, the project's own checks and the clock-arrival analysis |
| `signoff/` | the sign-off configurations of both revisions and the locked limits |
| `doc/` | the plan, the interface, the model, the design review, integration |
| `views/` | the committed LEF and Liberty views of both revisions (generated, `views/README.rst`) |
| `runs/` | run records |
