# bdof_satd

`bdof_satd` is the bi-directional optical flow (BDOF) refinement and SATD cost
unit of a VVC encoder. It takes the two 14-bit predictions of a bi-predicted
16x16 luma candidate with their one-sample border, refines them exactly as
H.266 defines BDOF for 10-bit luma, and returns the SATD of the refined block
against the original. It is hardened flat on ASAP7 at 1.0 GHz, with six
fakeram7_64x256 macros and eight sample lanes (`LANES = 8`).

The result equals a decoder's reconstruction wherever no prediction sample of
the candidate was saturated to the 14-bit range; the specification
(section Input samples) gives the limit.

![placed layout](runs/place1_layout.png)

Placed layout of run place1: window macros at the north centre, gradient-row
and original macros in the south corners, sliced registers of the gradient
(green), correlation (orange) and correction (red) stages, row fetch (blue)
and SATD (purple).

## Status

The block is **not signed off**. It is placed, not routed: the clock tree,
routing and the full `signoff` run are the next work. The RTL is not frozen.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +95.1 ps worst slack, 0 TNS, ideal clocks | place1 |
| hold at FF | 8 ps uncertainty | -10.3 ps before hold repair | place1 |
| throughput | candidate cycles x lanes at most 288 | 36 x 8 = 288 | bench, `test=workload` |
| outline | 2:1, 54% utilization | 257.04 x 130.68 um die, 252.72 x 126.36 um core, 54.1% at floorplan | place1 |
| cells | about 48,000 placed | 48,472 synthesized, 50,894 placed (3,838 taps besides) | place1 |
| SLVT share | at most 35% | 8.6% | place1 |
| bit-sliced registers | within 1 um of their sites | 3,339 registers, all at 0.000 um after detailed placement | place1 |
| insertion delay, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| IR drop | 3% per rail | not measured | |
| routing, DRC, LVS | clean | not run | |

Figures of run place1 come from commit 55d2f16 (the RTL of 56b7d73); the runs table in runs/ lists every run, and the run record of place0 and place1 gives their causes and fixes.

## Open items

- Bench run `test=access_resets,seed=6` fails and is listed in signoff/pending: a MODE write that the core carries out just before a core reset acts is undone by the reset, and the register-access rules do not yet say which outcome holds in that window.
- A trial global route of place1 overflows by 488 in the gap between the window macro L0 and the south-west macro pair; the floorplan must change before routing (run record of place1).
- `scan_en` is not yet buffered; the shift mode needs a buffer tree for it.
- Mutants and coverage do not run in CI yet, because the bench does not pass in full.
- The assertions in row fetch fire when the RTL starts from a random state, before reset has acted.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bdof_pkg` holds widths and latencies |
| tb/ | the self-checking top-level testbench; tb/unit/ the unit benches; tb/scan/ the scan shift bench |
| model/ | the Python reference model |
| tests/ | model tests; tests/cases/ the vectors that the model writes |
| flow/ | OpenROAD-flow-scripts configuration, constraints by mode and Tcl hooks |
| scripts/ | the project's own checks and picture scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface and design review (reStructuredText) |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
OpenSTA, KLayout and Python 3 with pytest. `.ci/run` installs pytest and fails
if any other tool is missing.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run` (about 22 minutes on 8 threads): model tests, unit benches, `signoff run --only lock,design,bench`, the flow through placement, the floorplan and placement checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement under build/flow/ |
| `make check-floorplan`, `make check-placed` | the project's floorplan, scan and placement checks |
| `scripts/check_scan_shift.sh` | the scan shift simulation through every chain |
