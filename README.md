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

The picture is the final GDS of the second closing run at commit e8008c1 (`make picture`): the
sensitivity banks along the north and south edges, the whitening and reorder
macros at their east ends, and the four aliased banks in one column in the
west, each pin edge facing one of its two channels.

## Status

The design is **not signed off**, in either revision. The figures below
come from the second closing run at commit e8008c1 and from the trials at
ce99938 and bb66763 that are named where they appear. The RTL is frozen at
commit db86bde (`doc/plan.rst`, RTL freeze); revision B is that RTL with the
patch in `eco/`. There is no release 1.0 yet: the release line waits for a
run that signs both revisions off at one commit.

Revision A (the base). The second closing run, `make signoff RECORD=1` on a
clean clone of commit e8008c1 with an empty `HOME` and the locked limits
beside it, built the design to GDS and ran every sign-off check:
**SIGNOFF FAIL** (27 checks passed; slack and electrical failed). Functional
setup is met at every corner (+0.237 ns at slow), functional hold at every
corner, every clock item, DRC, LVS, antennas, the grid and IR drop (0.108%)
pass. Two classes miss: shift-mode hold on 16 to 33 ring endpoints (worst
-0.226 ns at slow) and one capacitance pin (306.3 fF against 300 fF at
slow). The own checks passed: scan shift through all 8 chains, the
four-state reset check and the layout measures (51.8% starting utilization,
aspect 1.999, pin edges, 3.20% spares, farthest cell 83.1 um from a cluster,
layers). Both misses have a fix in the ECO since (commit ce99938, shift hold
timed on sign-off's parasitics, drivers sized up on them). One round of it on
a copy of this run's routed database, judged by a whole `signoff run` from a
clean clone of ce99938, passed every check of the design (29 passed, DRC,
slack in both modes and electrical among them; setup +0.239 ns, hold +0.033
ns); only record failed, against the older figures in that clone. That is
not a sign-off: it has not been through one `make signoff` of one commit.
`runs/closure.rst` gives each class of miss with its cause, fix and figures,
and `signoff/pending` lists the two open classes for both revisions.

Revision B (the metal-only respin). The same run built it on that base
(`make respin`: 19 spare cells, 74 nets rerouted, no cell added, moved or
removed) and judged it: **SIGNOFF FAIL** (28 checks passed; slack and
electrical failed, on the base's own two misses). The frozen table against
the base, equivalence with the patched RTL, DRC, LVS and the goals of no
added, moved or removed cell passed, and the layer XOR found no difference
on any layer through Cont (and fails, as it must, on a copy with one cell
moved). Its own checks found a fault of the respin script: a hold buffer
that moved with the status path took a scan link with it, so two chains
broke (scan shift FAIL); the layout measures failed for want of a floorplan
database in the respin's folder. Both are fixed in bb66763: a rerun of the
respin on the same base passed the scan shift through all 8 chains (one 812
registers long), the four-state reset check, the layout measures, the XOR,
and sign-off's frozen, equiv, LVS, routing, antenna and clocks checks
(`runs/respin.rst`).

## Targets and measured results

Figures name the run that made them. "Closing run 2" is `make signoff
RECORD=1` at commit e8008c1 (`runs/closure.rst`, `runs/signoff.csv`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, func | 8.333 ns at slow with 250 ps setup uncertainty and 5% OCV, hold at slow, typical and fast | setup +0.237 ns at slow; hold met at every corner; 79.9 mW on the sustained workload | sign-off, closing run 2 |
| scan shift | 40 ns | setup met; hold -0.226 ns slow, -0.123 typ, -0.100 fast on 16, 18 and 33 endpoints (pending); after the ECO of ce99938 on a copy of the routed database, 0 misses in the flow's timing of sign-off's extraction | sign-off, closing run 2; `runs/closure.rst` |
| clock trees | register arrivals within 0.35 ns at slow, SRAM clock pins 0.3 to 0.5 ns ahead, port skew, clock slew | every clock item passes; SRAM pins 0.358 to 0.450 ns ahead at the tree; routed `clk` register arrivals 2.152 to 2.627 ns at slow (0.475 ns, gated registers included), over the 0.35 ns aim | sign-off, tree log and `make handoff`, closing run 2 |
| group rate | at most 80 cycles a group | 80 cycles | sign-off bench, closing run 2 |
| cells | about 33,000 placed | 55,233 placed, 6,936 tie cells shared away; 1,019,397 um2 of cells at the end | flow log and sign-off, closing run 2 |
| outline | about 2:1 at 52% starting utilization | core 2819.04 x 1409.94 um (aspect 1.999), 51.8%; die 2838.24 x 1432.62 um | `make check-layout`, closing run 2 |
| spare cells | about 3% of cell area, every cell within 100 um of a cluster | 168 clusters, 3.20% of the final cell area, farthest cell 83.1 um | `make check-layout`, closing run 2 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | routing check passes | sign-off, closing run 2 |
| static IR drop | 3% per rail | 0.108% on VSS (1.29 mV), 0.079% on VDD | sign-off, closing run 2 |
| DRC, LVS, antennas | clean | DRC, LVS, antennas and routing pass | sign-off, closing run 2 |
| mutants | 85% of 30 and 70% of 20 | pass | sign-off, closing run 2 |
| coverage | 90% lines and branches | pass | sign-off, closing run 2 |
| pixel accuracy | stated in the plan | within 1.35 LSB of Q4.12 for condition numbers below 30 | `python3 model/accuracy.py --columns 1000 --sweep` |

## Open items

- Revision A: the two classes in `signoff/pending` (shift hold on ring
  endpoints, one capacitance pin). Their fix in the ECO (ce99938) has been
  run on a copy of the closing run's routed database only; a closing run
  from a commit that carries it is next.
- Routed `clk` register arrivals spread 0.475 ns at slow against the aim of
  0.35 ns; the clock checks of sign-off pass.
- Revision B: the base's two misses, which it inherits (it may add no
  cell), and a closing run of both revisions from a commit that carries the
  respin script's scan fix of bb66763.
- Release 1.0 and committed LEF and Liberty views (`make views`, with
  `[[rebuilt]]` entries) wait for a run that signs both revisions off at one
  commit, because a view committed now would not be rebuilt equal by the
  changed ECO.
- The stock repair at global route was not seen to stop again on this
  design; the mechanism given for DRT-9419 in `runs/closure.rst` is read
  from the message and the code path.
- After tie sharing, tied pins stand up to 40 um from their tie (closing run
  2, FLW-0980 of the placement stage).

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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis, floorplan and placement with the placed-timing gate, `make check-floorplan`, the four-state reset check and `signoff run --early` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each rebuilt when the content of its inputs changes |
| `make signoff` | a clean build to GDS in `build/route` (14 threads), then side by side: `signoff run` over every check and the own checks on the base (8 threads, output in `build/signoff.log`), and revision B on it (`make respin`), the hand-off views, the layer XOR, `signoff run signoff/sense_respin.toml` and the own checks on revision B (6 threads); `RECORD=1` writes both revisions' rows of `runs/signoff.csv` |
| `make respin` | revision B: the patched RTL in a copy, its synthesis, and the metal-only ECO on the base's final database |
| `make handoff`, `make check-xor` | GDS, LEF, Liberty per corner and mode, netlists, SPEF and SDC of both revisions in `build/.../handoff`, and the layer XOR of base against respin (`BAD=1` moves one cell and must fail) |
| `make picture` | `doc/layout.png` from the final GDS |
| `make own-checks` | the scan shift simulation, the four-state reset check and the layout figures |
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
| `scripts/` | table and schedule generators and the project's own checks |
| `signoff/` | the sign-off configurations of both revisions and the locked limits |
| `doc/` | the plan, the interface, the model, the design review, integration |
| `runs/` | run records |
