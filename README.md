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

The picture is the final GDS of commit 5a13b4f (`make picture`): the
sensitivity banks along the north and south edges, the whitening and reorder
macros at their east ends, and the four aliased banks in one column in the
west, each pin edge facing one of its two channels.

## Status

The design is **not signed off**. The RTL is frozen at commit db86bde
(`doc/plan.rst`, RTL freeze). The first full pass, `make signoff RECORD=1`
on a clean clone of commit 5a13b4f, built the design to GDS and ran every
sign-off check in `func` and `shift` at the slow, typical and fast corners:
SIGNOFF FAIL, 21 checks passed and 7 failed (structure, crossings, routing,
drc, slack, clocks, electrical). Functional timing is met at all three
corners. Routing and DRC failed on the ECO's write order, which commit
0cd2441 fixed; on the same routed database both are then clean. Structure and crossings failed on configuration only and pass on
the same build since commit f6ab4d5. Every other miss stands in
`signoff/pending` with its figure, and `runs/first_full_pass.rst` records the
run. Of the own checks in that run, the four-state reset check passed, and
the scan shift and layout checks failed on faults of the scripts themselves;
mended (commits 66b2c03 and 4403bc1), both pass on that run's final
database. Later commits carry fixes that have not yet been through a full
pass (see Open items). Figures below name the commit they come from.

## Targets and measured results

| target | specification | measured | source |
|---|---|---|---|
| core clock, func | 8.333 ns at slow with 250 ps setup uncertainty and 5% OCV, hold at slow and fast | setup +0.084 ns slow, +1.258 typ, +1.731 fast; hold +0.118, +0.060, +0.003 ns | sign-off, 5a13b4f |
| scan shift | 40 ns | setup met; hold -1.082 ns (slow), ring to core registers | sign-off, 5a13b4f (pending) |
| group rate | at most 80 cycles a group | 80 cycles | sign-off bench, 5a13b4f |
| cells | about 33,000 placed | 47,243 synthesized, 67,106 after routing, 1,058,140 um2 | sign-off, 5a13b4f |
| outline | about 2:1 at 52% starting utilization | core 2819.04 x 1409.94 um (aspect 1.999), 51.8%; die 2838.24 x 1432.62 um | `make check-floorplan`, 7937f06 |
| pin edges | stream in west, stream out east, ring and clocks north, scan south | all 229 pins on their edges | `make check-layout`, ee16a5f |
| spare cells | about 3% of cell area, every cell within 100 um of a cluster | 164 clusters, 3.5%; farthest cell 96.8 um at placement | flow log and `make check-floorplan`, 5a13b4f and 7937f06 |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | wire on Metal2 to Metal5 only, none on TopMetal1 or TopMetal2 | sign-off, 5a13b4f |
| static IR drop | 3% per rail | 0.155% (1.86 mV) at 79.8 mW, fed at 100 um points of the chip's TopMetal2 straps | sign-off, 5a13b4f |
| DRC, LVS, antennas | clean | LVS and antennas clean; 61,239 DRC markers at 5a13b4f, nearly all minimum area from the ECO's write order; with that fixed (0cd2441) routing and DRC are clean on the same routed database | sign-off, 5a13b4f, and `signoff run --only routing,drc` on the ECO of 0cd2441 |
| mutants | 85% of 30 and 70% of 20 | 90% and 90% | sign-off, 5a13b4f |
| coverage | 90% lines and branches | 99.5% lines, 99.2% branches | sign-off, 5a13b4f |
| pixel accuracy | stated in the plan | within 1.35 LSB of Q4.12 for condition numbers below 30 | `python3 model/accuracy.py --columns 1000 --sweep` |

## Open items

- The pending misses of the first pass (`signoff/pending`): shift-mode hold and port skew from the early
  ring tree and one clock pin's slew (tree changes in commit 0d6cc63,
  measured at the tree only), slew and capacitance on the aliased banks'
  SRAM pins, one func port register 0.011 ns over its skew limit, and the
  unbuffered scan outputs.
- The ECO stage reroutes every signal net, and by its own reading that
  harmed setup, slew and capacitance more than its repairs gained
  (`runs/first_full_pass.rst`). Its own timing also read 1.3 ns worse setup
  than sign-off on the same database, which is not yet understood.
- The design has 67,106 cells against the estimate of 33,000, because the
  kit has no full-adder cell, the multipliers cost twice the estimate, and
  every flop without a reset has a tie cell (8,510 ties). `LANES` stays at
  2, which meets the group rate. `runs/trial_synthesis.rst` gives the figures
  for one and two lanes.
- The clock tree balances the clock-gated subtrees with delay buffers, so the
  core tree's insertion is about 2.9 ns at the slow corner in func.
- The metal-only respin has not been started.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with numpy, and
ortools for the solver's schedule generator.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis, floorplan and placement with the placed-timing gate, `make check-floorplan`, the four-state reset check and `signoff run --early` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each rebuilt when the content of its inputs changes |
| `make signoff` | a clean build to GDS in `build/route`, `signoff run` over every check and the own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make picture` | `doc/layout.png` from the final GDS |
| `make own-checks` | the scan shift simulation, the four-state reset check and the layout figures |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` |

`build/` is a working folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact model, the double-precision reference, the vector generator and the accuracy analysis |
| `tests/` | generated vectors (`cases/`), the scan shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `synth/`, `flow/` | the Yosys script and the ORFS configuration and hooks |
| `scripts/` | table and schedule generators and the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface, the model, the design review |
| `runs/` | run records |
