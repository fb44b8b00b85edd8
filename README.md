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

The picture is the final GDS of the base in the closing run of the layout
with the SRAM pin diodes (28 December, flow of commit 629bc95, `make
picture`; `runs/closure.rst`, Layout with the SRAM pin diodes). It shows the
sensitivity banks along the north and south edges, the whitening and
reorder macros at their east ends, and the four aliased banks in one column
in the west, each pin edge facing one of its two channels.

![placement by unit](doc/placement.png)

![clk tree](doc/clock_tree.png)

Both pictures come from the final database of the same run (`make
pictures`, arrivals on sign-off's slow extraction). The placement shows the
solver in the south half east of the aliased banks, the two MAC lanes north
of it reaching the whitening memory, the loader in the channel between
aliased banks 1 and 3, and the 165 spare clusters spread over the core. The
tree picture gives each tree cell's clock arrival at slow, from 0.67 ns at
the mux to 3.303 ns at the latest register, with the 906 delay buffers of
the early leaves and the SRAM taps. The latest registers are those west of
aliased bank 0, on long leaf wires.

## Release

**Release 1.0.1 is commit 8480016**, and it is the last release. The
current layout, built from the RTL with the transfer tags (below) with an
antenna diode beside each SRAM pin, is signed off in both revisions but has
not been released: no release run, a clean `make signoff RECORD=1` of one
commit followed by `signoff run --release`, has been made of it.

The current layout mends two faults of the status and configuration
crossings that 1.0 and 1.0.1 have. A core reset of legal length that fell
within a few `clk` cycles after the core took a configuration transfer could
let the ring side end its next transfer on a second acknowledge of the
first, so that a later `STATUS` read returned a word from before the reset.
A ring reset while the core's transfer count was 1 could let a status word
from before the reset count as fresh. Each transfer now carries a one-hot
tag that the core returns, the ring side ends a transfer only on its own
tag, the status mirror is emptied whenever a configuration transfer starts,
and a status word whose handshake crosses a ring reset is dropped
(`doc/plan.rst`, Crossings; commits bdd8b27 and 6320737). The whitening
handshake takes the same tags. The bench runs `resets_core` and
`resets_ring` sweep both resets over the transfers and fail on 1.0.1's RTL.

The current layout has an `sg13g2_antennanp` of its own beside each of
the 2,814 SRAM signal inputs and each of the 608 gate inputs that an SRAM
output drives, placed before global route (`flow/diodes.tcl`, from
629bc95). Its GDS is judged for antennas by the own check `make
check-antenna-gds`, which counts the metal and gates inside the SRAMs and
lets a diode or driver protect only the metal that joins it; sign-off's
`antenna` and `drc` checks do not count so (Open items, `signoff/pending`).

The current layout was built in its closing run (`runs/closure.rst`,
Layout with the SRAM pin diodes): a clean clone of 65f642d with the flow
on 14 threads and an empty `HOME` from 07:13 on 28 December, through the
tree with the flow that the diodes leave unchanged and from global route on
with that of 629bc95; both revisions' views were committed in the clone
before their sign-offs. No full `make signoff` has run at one commit of
this layout.

| revision | what it is | sign-off | own checks |
|---|---|---|---|
| A, the base | the RTL of 6320737, the flow of 629bc95 | **SIGNOFF PASS** at 5ce07ea, 30 checks passed, the committed views compared by `rebuilt`; frozen, levels, faults and record not applicable | scan shift through all 8 chains (1071 cycles), four-state reset check, layout measures, antenna check on the GDS, hand-off SDC check (24 port slacks within 0.05 ns of sign-off's): pass |
| B, the metal-only respin | the base's database with the patch in `eco/` put in by 21 spare cells at 5ce07ea, no cell added, moved or removed | **SIGNOFF PASS** at dfb4dee, 31 checks passed, `frozen` 12 of 12, goals of no cell added, moved or removed met, the committed views compared by `rebuilt`; levels, faults and record not applicable | scan shift through all 8 chains (chain 2 with the pivot-fault flop; 1072 cycles), four-state reset check, layout measures, antenna check on the GDS, hand-off SDC check, layer XOR through Cont: pass |

**Release 1.0.1** is release 1.0's flow with the configuration request fix
in the RTL. Its release run, `make signoff RECORD=1` on a clean clone of
that commit with an empty `HOME` (27 December, 14:08 to 16:20), signed both
revisions off (base 30 checks passed, revision B 31), the own checks passed,
and `signoff run --release` on that build gave SIGNOFF PASS for both
(`runs/closure.rst`, Release run of 1.0.1). Release 1.0.1 rebuilds with `git checkout 8480016` and `make
signoff RECORD=1` on a clean clone (about 2 h 15 min on this machine's 15
cores); its ECO script and revision B patch are kept in
`archive/release_1_0_1/`. It has both status faults. Its layout has no SRAM
pin diodes, and its GDS has not been checked for antennas with the SRAMs'
own metal.

**Release 1.0 is commit 374ec16.** Its release run signed off both
revisions (base 30 checks passed, revision B 31), and `signoff run
--release` gave SIGNOFF PASS for both (`runs/closure.rst`, Release run). It
has the configuration request fault that 1.0.1 mends, and both status
faults. Its layout has no SRAM pin diodes, and its GDS has not been
checked for antennas with the SRAMs' own metal. It rebuilds with `git
checkout 374ec16` and `make signoff RECORD=1`; its ECO and revision B
scripts are kept in `archive/release_1_0/`.

| figure (base, sign-off) | release 1.0 | release 1.0.1 | current layout (not released) |
|---|---|---|---|
| setup at slow, worst hold | +0.238 ns, +0.034 ns | +0.026 ns, +0.035 ns | +0.194 ns, +0.029 ns |
| power, sustained workload | 79.9 mW | 79.7 mW | 79.7 mW |
| IR drop, `VSS` and `VDD` | 0.107%, 0.079% | 0.103%, 0.063% | 0.077%, 0.080% |
| register clock-pin slew at typ, worst | 69 ps | 98.8 ps | 73.0 ps |
| port skew on `clk` at slow | 0.097 ns | 0.146 ns | 0.159 ns |
| synthesized cells, final cell area | 47,243, 1,020,326 um2 | 49,510, 1,029,770 um2 | 49,269, 1,047,785 um2 (19,508 um2 of antenna cells) |

The clock-tree flow of the release 1.1 trials (`sg13g2_buf_16` trunks on
Metal4 and Metal5, the `clk` tree balanced again on sign-off's extraction in
the routed ECO) is not in the current flow. It runs at commit 0e95cff and
was never taken to sign-off; its trials and their open figures are recorded
in `runs/release_1_1.rst`.

## Status

Closed: the two status faults, mended in the RTL (6320737) and shown by the
reset sweeps of the bench runs `resets_core` and `resets_ring`, which fail
on release 1.0.1's RTL and pass in both revisions; the antenna faults at the
SRAM pins, with a diode beside each SRAM pin (629bc95) and the GDS check
passing on both revisions; the current layout, with the base signed off at
5ce07ea and revision B at dfb4dee in the closing run, with the own checks,
the layer XOR and the hand-off SDC checks. Releases 1.0.1 (8480016) and 1.0
(374ec16) stay as they were released: both have the two status faults, and
1.0 also the configuration request fault; their layouts have no SRAM pin
diodes, and their GDS has not been checked for antennas with the SRAMs' own
metal. Open: a release of the current layout,
and the items below. `signoff/pending` holds one row, a `tool:` row for
antennas in the GDS, which sign-off does not see and the own check
`make check-antenna-gds` judges. The figures below come from the closing
run of the current layout (base signed off at 5ce07ea, revision B at
dfb4dee); no commit after dfb4dee changes the RTL, the bench, the
constraints, the flow or the checks.

## Targets and measured results

Figures name the run that made them. "The closing run" is the closing run
of the layout with the SRAM pin diodes on 28 December, recorded in
`runs/closure.rst` (Layout with the SRAM pin diodes) and `runs/respin.rst`:
the base built with the flow of commit 629bc95 (RTL of 6320737), signed off
at 5ce07ea, and revision B made at 5ce07ea and signed off at dfb4dee. Its
rows of `runs/signoff.csv` are the ones that run wrote. Release 1.0.1's
figures are in the release table above and in the same record (Release run
of 1.0.1).

| target | specification | measured | source |
|---|---|---|---|
| core clock, func | 8.333 ns at slow with 250 ps setup uncertainty and 5% OCV, hold at slow, typical and fast | setup +0.194 ns at slow, +1.331 typ, +1.795 fast; hold +0.124, +0.078, +0.043 ns; 79.7 mW on the sustained workload | sign-off, closing run |
| scan shift | 40 ns | setup met (+17.4 ns at slow); hold +0.124 ns slow, +0.078 typ, +0.029 fast | sign-off, closing run |
| clock trees | register arrivals within 0.35 ns at slow, SRAM clock pins 0.3 to 0.5 ns ahead, port skew, clock slew | every clock item passes (port skew 0.159 ns on `clk` at slow, clock slew 73.0 ps at typ); SRAM pins 0.373 to 0.511 ns ahead at the tree; routed `clk` register arrivals 2.615 to 3.303 ns at slow (0.689 ns), over the 0.35 ns aim | sign-off, tree log and `scripts/clock_spread.tcl` on sign-off's slow extraction, closing run |
| group rate | at most 80 cycles a group | 80 cycles | sign-off bench, closing run |
| cells | about 33,000 placed | 63,127 standard cells after the tree, 6,956 tie cells shared away, 3,422 SRAM pin diodes added at global route; 67,352 placed cells and 1,047,785 um2 of cells at the end. The planned size was corrected at trial synthesis (`runs/trial_synthesis.rst`): the netlist holds 49,269 cells with two MAC lanes, because each multiplier maps to about twice the cells that the plan assumed in this kit, which has no full-adder cell. One lane would save about 10,000 cells but halve the throughput (160 cycles a group against the required 80), so it was not taken | flow log and sign-off, closing run |
| outline | about 2:1 at 52% starting utilization | core 2819.04 x 1409.94 um (aspect 1.999), 52.2%; die 2838.24 x 1432.62 um | `make check-layout`, closing run |
| spare cells | about 3% of cell area, every cell within 100 um of a cluster | 165 clusters, 3.06% of the final cell area, farthest cell 86.8 um | `make check-layout`, closing run |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | routing check passes | sign-off, closing run |
| static IR drop | 3% per rail | 0.077% on VSS (0.92 mV), 0.080% on VDD (0.96 mV) | sign-off, closing run |
| DRC, LVS, antennas | clean | DRC, LVS, antennas and routing pass; the antenna check on the GDS, with the SRAMs' own metal and a diode counted only from the metal that joins it, finds no gate over a limit in either revision | sign-off and `make check-antenna-gds`, closing run |
| mutants | 85% of 30 and 70% of 20 | 26 of 30 and 19 of 20 on the base, with five survivors; 26 of 30 and 18 of 20 on revision B, with a sixth (Open items) | sign-off, closing run |
| coverage | 90% lines and branches | 99.51% and 99.21% | sign-off, closing run |
| revision B | spare cells only, under 30 gates a change, no cell added, moved or removed, layers through Cont unchanged | 21 spare cells (16 rounding, 2 and 3 status); no layer outside the metal stack changed (layer XOR); 0 cells added, moved or removed, `frozen` 12 of 12; setup +0.194 ns at slow, hold +0.029 ns (shift, fast), 79.7 mW, within 0.3 ps and 0.02 mW of the base | sign-off of `sense_respin` and `make check-xor`, closing run |
| pixel accuracy | stated in the plan | largest error of a part (real or imaginary) seen for condition numbers from 10 to 30 at R = 4: 1.35 LSB of Q4.12 with seed 1, 1.450 with seed 2 and 1.455 with seed 4; a measured figure, not a derived bound | `python3 model/accuracy.py --columns 1000 --seed N` |

## Open items

- No release has been made of this layout. Release 1.0.1 (8480016) is the
  last release, and it has both status faults that this layout mends
  (Release). Its layout has no SRAM pin diodes, and its GDS has not been
  checked for antennas with the SRAMs' own metal. A release run, `make signoff RECORD=1` on a clean clone of a
  commit of this layout followed by `signoff run --release`, has not been
  made.
- Routed `clk` register arrivals spread 0.689 ns (2.615 to 3.303 ns) at slow on sign-off's
  extraction, against the plan's aim of 0.35 ns; sign-off's clock checks
  pass. The tree stage put 906 delay buffers on 797 early leaves to bring
  them within 0.25 ns of the latest leaf (3.150 ns), against 157 buffers in
  1.0.1's layout.
- The ECO repairs setup on sign-off's extraction with no margin
  (`repair_timing -setup_margin 0.0` in `flow/eco.tcl`), so it stops just
  above zero where the earlier stages leave a miss. In this layout they
  left none (+0.057 ns before the ECO, +0.194 ns at sign-off), against
  +0.040 ns in the layout before the diodes; the slack is measured after
  sign-off's 250 ps setup uncertainty.
- Placed timing of this netlist with ideal clocks at slow is setup +0.167
  ns and hold -0.498 ns (CI's placement report at d67227a). CI prints
  placed timing and does not fail on it; hold is repaired after the tree.
- The whitening handshake takes the same transfer tags as the configuration
  transfer, by reasoning: no bench case was found that fails on the RTL
  before the tags (`reset_core_whiten` passes on it).
- The ECO's shift hold repair of output ports (`flow/eco.tcl`) was written
  for 35 `m_axis` misses that came from a wrong reference pin; with the pin
  chosen as sign-off chooses it, this layout had no port miss, so that path
  has not changed a layout that sign-off judged.
- Antennas in the GDS are judged by the own check `make
  check-antenna-gds`, not by sign-off, whose `antenna` check does not see
  the SRAMs' own metal and gates and whose DRC deck counts a diode that only
  a higher metal joins (`tool:` row in `signoff/pending`). The check was
  seen to fail only on the generated layouts of `tests/cases/antenna/`;
  it was not run on the layout before the diodes, whose three faults were
  measured outside this project's runs, so it has not been seen to find
  them. It fails at the deck's limit of 200 and reports no ratio below it,
  so the margin of the passing nets is not known.
- The SRAM pin diodes stand where detailed placement legalized them: 2,865
  of 3,422 within 20 um of their pin, 30 at 50 um or more, the farthest
  110.9 um from `u_whiten_mem.u_macro/A_DIN[3]` (`runs/closure.rst`). The
  GDS check passes with them as they are; a diode far from its pin protects
  only where the route joins it below the layer being etched. A metal-only
  respin adds no diode, so a respin net into an SRAM pin counts on the
  base's diode; no net of the 21 spare cells that revision B uses reaches
  an SRAM pin (a reading of revision B's final database).
- Five mutants survive the testbench on the base, within the bars
  (`runs/mutant_survivors.rst`). Four are those of release 1.0.1, for which
  no behaviour of the interface that they break was found; the fifth (13)
  changes one value of the whitening tag, which a zero-delay simulation
  cannot tell apart. No test was added for them. Revision B's sign-off of
  this layout has a sixth survivor, 98 (`mix_valid` of MAC lane 1 never
  reset), which the base's reset sweeps catch; why revision B's runs miss
  it was not looked into.
- The stock repair at global route was not seen to stop again on this
  design; the mechanism given for DRT-9419 in `runs/closure.rst` is read
  from the message and the code path.
- After tie sharing, tied pins stand up to 40 um from their tie (FLW-0980
  of the placement stage).
- The `duplicates` tool pairs `archive/` with `flow/eco.tcl` and
  `flow/respin.tcl` (copies kept on purpose), `flow/post_cts.tcl` with
  `flow/clock_tree.tcl` (shared procedures not yet merged), the two ways of
  building the status read in `flow/respin.tcl`, and a few lines of the new
  reset tasks in `tb/sense_tb.sv`; none is merged.

## What sign-off left out

Sign-off passes with notes that say what a check left out or estimated.
The base's sign-off in the closing run of the current layout gave these:

- `equiv` proves the final netlist equal to the synthesized one, register by
  register, with `scan_en` and `test_mode` at 0 only, and does not compare
  the eight `scan_out` ports. The scan path is covered by the own scan shift
  simulation, not by a proof.
- `rtl` matches the final netlist to the RTL by proof where the proof
  closes, and over 20,000 random cycles where it does not: 437 of 22,044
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
- `antenna` runs `check_antennas`, which sees neither the SRAMs' own wires
  nor their gates, and the kit's antenna deck that `drc` runs counts a net as
  protected at every layer once a diffusion joins it at any layer. Both
  passed layouts before the SRAM pin diodes whose GDS broke the rule at SRAM
  address pins. `signoff/pending` holds a `tool:` row for it, and the own
  check `make check-antenna-gds` stands in on both revisions.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`; synthesis, floorplan and placement, then the placement report, which prints placed WNS, TNS and hold at slow in both modes and fails on the SDC read, `check_setup`, the supply grid and `check_placement` but not on placed timing (the clocks are still ideal, and setup and hold are repaired after the tree); `make check-floorplan` and `signoff run --early` on the placed database; `make check-crossing`; and `make check-antenna-cases` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each rebuilt when the content of its inputs changes |
| `make signoff` | a clean build to GDS in `build/route` (14 threads) and the base's hand-off views, then side by side: `signoff run` over every check and the own checks on the base (8 threads, output in `build/signoff.log`), and revision B on it (`make respin`), the hand-off views, the layer XOR, `signoff run signoff/sense_respin.toml` and the own checks on revision B (6 threads); `RECORD=1` writes both revisions' rows of `runs/signoff.csv` |
| `make respin` | revision B: the patched RTL in a copy, its synthesis, and the metal-only ECO on the base's final database; like the flow stages and the hand-off files, each step runs again when the content of its inputs changes, not their dates |
| `make views` | copies the LEF and Liberty views of both revisions from `make handoff` into `views/`, which sign-off's rebuilt check compares with a fresh build |
| `make handoff`, `make check-xor` | GDS, LEF, Liberty per corner and mode, netlists, SPEF and SDC of both revisions in `build/.../handoff`, and the layer XOR of base against respin (`BAD=1` moves one cell and must fail) |
| `make picture` | `doc/layout.png` from the final GDS |
| `make check-crossing` | the configuration request crossing of `sense_regs` and `sense_ring` with either synchronizer a ring cycle late and a second core reset swept over the cycles after the capture (`runs/crossing.rst`; `BAD=1` runs a ring side that acts on the request's edge and must fail) |
| `make own-checks` | the scan shift simulation, the four-state reset check, the layout figures (with the SRAM pin diodes) and the antenna check on the GDS |
| `make check-antenna-gds` | the antenna rules on the GDS beside `CHECK_DESIGN`, with the SRAMs' own metal and gates, in a run-time copy of the kit's antenna deck in which a diode or driver protects only the metal that joins it up to the layer being etched (`scripts/antenna_gds.sh`; about 23 minutes on the full layout; `BAD=1` runs a generated gate with no diode and must fail) |
| `make check-antenna-cases` | that check on the three generated layouts of `tests/cases/antenna/make_cases.py`: a gate under 100 um2 of Metal1 fails with no diode and with a diode that only Metal2 joins, and passes with one on Metal1 (in `make ci`) |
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
| `archive/` | scripts and patches that the current layout no longer runs, kept with the commit at which they run: release 1.0's base ECO and revision B scripts, which run at 374ec16, and release 1.0.1's ECO and revision B patch, which run at 8480016 (`archive/README.rst`); neither the build nor CI reads them |
| `tb/` | the top-level testbench, for both revisions (`+revision=B`) |
| `model/` | the bit-exact model, the double-precision reference, the vector generator and the accuracy analysis |
| `tests/` | generated vectors (`cases/`), the generator of the antenna check's layouts (`cases/antenna/`), the scan shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `synth/`, `flow/` | the Yosys script, the ORFS configuration and hooks, the ECO, respin and hand-off rules |
| `scripts/` | table and schedule generators, the project's own checks and the clock-arrival analysis |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list (`pending`, one `tool:` row) |
| `doc/` | the plan, the interface, the model, the design review, integration |
| `views/` | the committed LEF and Liberty views of both revisions (generated, `views/README.rst`) |
| `runs/` | run records |
