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

The picture is the final GDS of the base in the closing run of 27 December
(commit 7efb561, `make picture`; `runs/closure.rst`, Layout after the
configuration request fix); the release run of 1.0.1 built a GDS with no
layer that differs from it. It shows the sensitivity banks along the north
and south edges, the whitening and reorder macros at their east ends, and
the four aliased banks in one column in the west, each pin edge facing one
of its two channels.

![placement by unit](doc/placement.png)

![clk tree](doc/clock_tree.png)

Both pictures come from the final database of the same run (`make
pictures`, arrivals on sign-off's slow extraction). The placement shows the
solver in the south half east of the aliased banks, the two MAC lanes north
of it reaching the whitening memory, the loader in the channel between
aliased banks 1 and 3, and the 165 spare clusters spread over the core. The
tree picture gives each tree cell's clock arrival at slow, from 0.66 ns at
the mux to 3.063 ns at the latest register, with the 157 delay buffers of
the early leaves and the SRAM taps.

## Release

**Release 1.0.1 is commit 8480016.** It is release 1.0's flow with the
configuration request fix in the RTL. The release run, `make signoff
RECORD=1` on a clean clone of that commit with an empty `HOME` and the
locked limits beside it (27 December, 14:08 to 16:20), built both revisions
from the sources and signed both off, the own checks passed, and `signoff
run --release` on that build gave SIGNOFF PASS for both (`runs/closure.rst`,
Release run of the current layout; `runs/respin.rst`, Revision B of the
current layout):

| revision | what it is | sign-off | own checks |
|---|---|---|---|
| A, the base | the RTL of a3bc360, the flow's build to GDS | **SIGNOFF PASS**, 30 checks passed, the committed views compared by `rebuilt`; with the release bars 31 passed (`record` 16 of 16); frozen, levels and faults not applicable | scan shift through all 8 chains, four-state reset check, layout measures, hand-off SDC check (24 port slacks within 0.05 ns of sign-off's): pass |
| B, the metal-only respin | the base's database with the patch in `eco/` put in by 21 spare cells, no cell added, moved or removed | **SIGNOFF PASS**, 31 checks passed, `frozen` 12 of 12, goals of no cell added, moved or removed met, the committed views compared by `rebuilt`; with the release bars 32 passed (`record` 16 of 16); levels and faults not applicable | scan shift through all 8 chains (one of 812 registers), four-state reset check, layout measures, hand-off SDC check, layer XOR through Cont: pass |

The release run repeated the closing run of the same day figure for figure:
its routed database after the ECO is byte-identical to the closing run's,
and neither revision's GDS has a layer that differs from the closing run's.
Release 1.0.1 rebuilds with `git checkout 8480016` and `make signoff
RECORD=1` on a clean clone (about 2 h 15 min on this machine's 15 cores).
After it, 2282c57 changed only when revision B's steps and the hand-off
files run again (on content, not dates); their commands and inputs are
unchanged, and no full `make signoff` has run at that commit. In the
release run's build, `make respin handoff check-xor` at b5c5f17 (the
first run under these rules, so every step ran again) made a revision B
GDS with no layer that differs from the release's, the same LEF and
Liberty views, and hand-off SDCs that differ only in the commit line of
their header (`runs/respin.rst`).

The fix: the ring side now starts a configuration transfer on the level of
the core's request, not on its rising edge, so that a request and an
acknowledge that change on one core edge may pass their synchronizers a ring
cycle apart without the set being lost after two quick core resets (`make
check-crossing`, `runs/crossing.rst`). The layout was built again from the
RTL with release 1.0's flow, which needed four changes, each committed
before the stage that uses it ran again in the closing run's clean clone:
revision B's ring-side gates are found by function rather than by the
structure of 1.0's netlist (ce6f3d9), the ECO buffers register clock nets
whose registers see more than 0.130 ns of slew at slow (9092bbc, after
sign-off's clock slew failed with 17 `u_loader.fifo_entry` clock pins at up
to 165 ps at typ), the ECO runs up to three rounds (7efb561), and revision
B's status flop joins a clock leaf that already clocks design registers
(aef2315). The closing run's records are in `runs/closure.rst` (Layout after
the configuration request fix). The scripts of release 1.0's ECO and
revision B, which this layout no longer runs, are kept in `archive/` and run
at 374ec16.

**Release 1.0 is commit 374ec16.** Its release run, `make signoff RECORD=1`
on a clean clone of that commit, signed off both revisions (base 30 checks
passed, revision B 31, the committed views compared), the own checks passed,
and `signoff run --release` on that build gave SIGNOFF PASS for both
(`runs/closure.rst`, Release run). It has the configuration request fault
that 1.0.1 mends. Release 1.0 stays buildable: `git checkout 374ec16` and
`make signoff RECORD=1` on a clean clone rebuild it.

| figure (base, sign-off) | release 1.0 | release 1.0.1 |
|---|---|---|
| setup at slow, hold at fast | +0.238 ns, +0.034 ns | +0.026 ns, +0.035 ns |
| power, sustained workload | 79.9 mW | 79.7 mW |
| IR drop, `VSS` and `VDD` | 0.107%, 0.079% | 0.103%, 0.063% |
| register clock-pin slew at typ, worst | 69 ps | 98.8 ps |
| port skew on `clk` at slow | 0.097 ns | 0.146 ns |
| synthesized cells, final cell area | 47,243, 1,020,326 um2 | 49,510, 1,029,770 um2 |

The clock-tree flow of the release 1.1 trials (`sg13g2_buf_16` trunks on
Metal4 and Metal5, the `clk` tree balanced again on sign-off's extraction in
the routed ECO) is not in the current flow. It runs at commit 0e95cff and
was never taken to sign-off; its trials and their open figures are recorded
in `runs/release_1_1.rst`.

## Status

Closed: release 1.0.1 (8480016), the current layout with the configuration
request fix: both revisions signed off in its release run with the own
checks, the layer XOR, the hand-off SDC check and the release bars. Release
1.0 (374ec16) stays closed as it was. Open: the two status hazards found by
simulation, and the items below. `signoff/pending` is empty. The figures
below come from the release run of 1.0.1 at 8480016, which repeated those of
the closing run of the same day (base built at commit 7efb561, revision B
made at 0f55f2a).

## Targets and measured results

Figures name the run that made them. "The closing run" is the run of 27
December recorded in `runs/closure.rst` (Layout after the configuration
request fix), with the base built at commit 7efb561 and revision B signed
off at 8480016. The release run of 1.0.1 (a clean `make signoff RECORD=1`
at 8480016, same record) repeated every sign-off figure of both revisions
and built the same GDS, so the figures below are the release's as well; the
rows of `runs/signoff.csv` are the ones both runs wrote. Release 1.0's
figures are in the same record (Release run) and in the release table above.

| target | specification | measured | source |
|---|---|---|---|
| core clock, func | 8.333 ns at slow with 250 ps setup uncertainty and 5% OCV, hold at slow, typical and fast | setup +0.026 ns at slow, +1.347 typ, +1.820 fast; hold +0.104, +0.065, +0.035 ns; 79.7 mW on the sustained workload | sign-off, closing run |
| scan shift | 40 ns | setup met (+17.5 ns at slow); hold +0.104 ns slow, +0.065 typ, +0.035 fast | sign-off, closing run |
| clock trees | register arrivals within 0.35 ns at slow, SRAM clock pins 0.3 to 0.5 ns ahead, port skew, clock slew | every clock item passes (port skew 0.146 ns on `clk` at slow, clock slew 98.8 ps at typ); SRAM pins 0.356 to 0.434 ns ahead at the tree; routed `clk` register arrivals 2.392 to 3.063 ns at slow (0.671 ns; 1st to 99th percentile 2.420 to 2.868 ns), over the 0.35 ns aim | sign-off, tree log and `scripts/clock_spread.tcl` on sign-off's slow extraction, closing run |
| group rate | at most 80 cycles a group | 80 cycles | sign-off bench, closing run |
| cells | about 33,000 placed | 63,133 standard cells after the tree, 6,947 tie cells shared away; 1,029,770 um2 of cells at the end. The planned size was corrected at trial synthesis (`runs/trial_synthesis.rst`): the netlist holds 49,510 cells with two MAC lanes, because each multiplier maps to about twice the cells that the plan assumed in this kit, which has no full-adder cell. One lane would save about 10,000 cells but halve the throughput (160 cycles a group against the required 80), so it was not taken | flow log and sign-off, closing run |
| outline | about 2:1 at 52% starting utilization | core 2819.04 x 1409.94 um (aspect 1.999), 52.1%; die 2838.24 x 1432.62 um | `make check-layout`, closing run |
| spare cells | about 3% of cell area, every cell within 100 um of a cluster | 165 clusters, 3.11% of the final cell area, farthest cell 84.0 um | `make check-layout`, closing run |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | routing check passes | sign-off, closing run |
| static IR drop | 3% per rail | 0.103% on VSS (1.23 mV), 0.063% on VDD | sign-off, closing run |
| DRC, LVS, antennas | clean | DRC, LVS, antennas and routing pass | sign-off, closing run |
| mutants | 85% of 30 and 70% of 20 | pass, with five survivors (Open items) | sign-off, closing run |
| coverage | 90% lines and branches | pass | sign-off, closing run |
| revision B | spare cells only, under 30 gates a change, no cell added, moved or removed, layers through Cont unchanged | 21 spare cells (16, 2 and 3 a change); no layer outside the metal stack changed (layer XOR); 0 cells added, moved or removed, `frozen` 12 of 12; setup +0.026 ns at slow, hold +0.035 ns at fast, 79.7 mW, as the base | sign-off of `sense_respin` and `make check-xor`, closing run |
| pixel accuracy | stated in the plan | largest error of a part (real or imaginary) seen for condition numbers from 10 to 30 at R = 4: 1.35 LSB of Q4.12 with seed 1, 1.450 with seed 2 and 1.455 with seed 4; a measured figure, not a derived bound | `python3 model/accuracy.py --columns 1000 --seed N` |

## Open items

- A core reset shorter than two `ring_clk` cycles that falls in a
  configuration transfer can let a later `STATUS` read return a word from
  before the reset. The core takes the transfer again after the reset and
  acknowledges it twice, and the ring side takes the second acknowledge
  for its next transfer. A simulation of `sense_regs` and `sense_ring` with
  random ring traffic and 4-cycle core resets showed such reads at every
  `ring_clk` period tried from 8.33 to 200 ns, with the RTL of release 1.0
  as well as the current one. The interface states it. Mending it (for
  example, the core holding its acknowledge low after a reset until it has
  seen the ring side's request fall) changes the RTL and needs a layout
  run.
- After a ring reset, a status word that the core loaded before it took
  the reset-values transfer is accepted when the core's transfer count was
  already 1, so a `STATUS` read can return status from before the ring
  reset (seen in the same simulation). The interface states it; it is not
  mended.
- Routed `clk` register arrivals spread 0.671 ns at slow (2.392 to 3.063
  ns on sign-off's extraction, 0.448 ns from the 1st to the 99th
  percentile), against the aim of 0.35 ns; sign-off's clock checks pass.
  The latest registers are the loader FIFO's behind the 16 clock-net
  buffers of the ECO, whose long leaf wires now end at one buffer input.
- Placed setup of this netlist is -0.213 ns at slow with ideal clocks. CI
  prints placed timing and does not fail on it; the tree stage repairs
  setup to +0.229 ns on placement estimates and the ECO to +0.026 ns on
  sign-off's extraction.
- Five mutants survive the testbench, within the bars. Applied by hand to
  a copy of the RTL, none changed any output port in the bench's runs or in
  a random stress run, and no behaviour of the interface that they break
  was found, so no test was added (`runs/mutant_survivors.rst`).
- The stock repair at global route was not seen to stop again on this
  design; the mechanism given for DRT-9419 in `runs/closure.rst` is read
  from the message and the code path.
- After tie sharing, tied pins stand up to 40 um from their tie (FLW-0980
  of the placement stage).
- Setup margin at slow is +0.026 ns in release 1.0.1 against release
  1.0's +0.238 ns. The ECO repairs setup on sign-off's extraction with no
  margin (`repair_timing -setup_margin 0.0` in `flow/eco.tcl`), so it stops
  just above zero once the earlier stages leave a miss there; the slack is
  measured after sign-off's 250 ps setup uncertainty.
- The `duplicates` tool pairs `archive/release_1_0/` with `flow/eco.tcl`
  and `flow/respin.tcl` (copies kept on purpose) and `flow/post_cts.tcl`
  with `flow/clock_tree.tcl` (shared procedures not yet merged).

## What sign-off left out

Sign-off passes with notes that say what a check left out or estimated.
The base's sign-off in the closing run of 27 December gave these, and the
release run of 1.0.1 the same:

- `equiv` proves the final netlist equal to the synthesized one, register by
  register, with `scan_en` and `test_mode` at 0 only, and does not compare
  the eight `scan_out` ports. The scan path is covered by the own scan shift
  simulation, not by a proof.
- `rtl` matches the final netlist to the RTL by proof where the proof
  closes, and over 20,000 random cycles where it does not: 449 of 21,957
  compare points, among them the MAC lanes' `k1_high_q` products, rest on
  simulation only.
- `crossings` searched func mode only, takes an input that the SDC times
  against a clock as synchronous, and checks structure only; Gray coding,
  pulse widths and data stability are left to the testbench and to `make
  check-crossing`.
- `structure` lists two latches, the scan lockup latches.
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
| `make respin` | revision B: the patched RTL in a copy, its synthesis, and the metal-only ECO on the base's final database; like the flow stages and the hand-off files, each step runs again when the content of its inputs changes, not their dates |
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
| `archive/` | scripts that the current layout no longer runs, kept with the commit at which they run: release 1.0's base ECO and revision B scripts, which run at 374ec16 (`archive/README.rst`); neither the build nor CI reads them |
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
