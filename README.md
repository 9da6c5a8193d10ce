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

![routed layout](runs/route3_layout.png)

Routed layout of run route3 (signal layers M2 to M7): window macros at the
north centre, the gradient-row and original macros in columns on the west
and east edges, and the lanes between them. The placed picture of the same
run (runs/route3_placed.png) shows the sliced registers by stage.

## Status

The block is **not signed off**. Run route3 was routed to GDS with no router
marker and went through the full `signoff` run and `make signoff`; its
verdict was FAIL, mostly because the scan chain reorder broke one register's
logic. Run route4 carries the fix: the command proves its netlist (at global
route) equal to the synthesized one and the bench passes on it, but its
detailed routing did not finish in this session (run records of route3 and
route4). The RTL is frozen (specification, RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +11.7 ps worst slack, extracted | route3 |
| hold at FF | 8 ps uncertainty | -15.1 ps at one input register in func; -212 ps at 146 crossing endpoints in shift (constraint added since) | route3 |
| throughput | candidate cycles x lanes at most 288 | 36 x 8 = 288 | bench, `test=workload` |
| outline | 2:1, 54% utilization | die 257.04 x 130.68 um (33,590 um2), core 252.72 x 126.36 um, 54.8% at placement | route3 |
| cells | about 48,000 placed | 48,306 synthesized; 60,598 at the end, of which 8,943 are hold buffers | route3 |
| SLVT share | at most 35% | 8.8% | route3 |
| bit-sliced registers | within 1 um of their sites after final repair | 3,339 registers, all at 0.000 um | route3 |
| insertion delay, skew | 350 ps, 80 ps at every corner | 374.9 ps and 95.9 ps at SS, 278.6 and 100.7 ps at FF, set by one leaf | route3 |
| clock pin slew at TT | 60 ps | 219 ps on 8 pins of that leaf | route3 |
| routing, DRC, LVS | clean | no marker, drc and lvs pass | route3 |
| equivalence, gate simulation | pass | fail on route3 from the chain reorder; pass on route4's global-route netlist | route3, route4 |
| IR drop, power | 3% per rail | not measured: the workload failed on the faulty netlist | route3 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 25 of 30, 17 of 20 | CI |

signoff/pending lists every miss that stands, with its figure.

## Open items

- Finish route4 (or a clean `make signoff`) with the fixed chain reorder and
  the shift constraints, and judge it in full.
- The clock leaf `clknet_leaf_56_u_row_fetch.in_gclk` spans 40 um of input
  registers; it sets the insertion delay, the skew, the port skew, the clock
  pin slew and the hold miss at `row_data[683]`. A leaf repair after the
  post-tree legalization, or an ECO on the routed database, is the next step.
- 22 signal pins are over the 320 ps slew limit at SS after extraction (worst
  408 ps on two clock gate enables).
- Mutants: 25 of 30 caught against 26; the five survivors change no output
  (signoff/pending).
- The `rtl` check's 309 differing registers follow the netlist fault and must
  be read again on a correct netlist.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bdof_pkg` holds widths and latencies |
| tb/ | the self-checking top-level testbench; tb/unit/ the unit benches; tb/scan/ the scan shift bench; tb/fourstate/ the four-state Icarus run |
| model/ | the Python reference model |
| tests/ | model tests; tests/cases/ the vectors that the model writes |
| flow/ | OpenROAD-flow-scripts configuration, constraints by mode and Tcl hooks |
| scripts/ | the project's own checks and picture scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
OpenSTA, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs pytest and fails
if any other tool is missing.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: model tests, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and placement checks, and `signoff run --early` on the placed database |
| `make place`, `make finish` | the flow under build/flow/, to placement or to the final database and GDS |
| `make views` | the hand-off views in build/views/ (integration notes, Views) |
| `make signoff` | the flow to GDS, the views, the full `signoff` run and the project's own checks; it fails if any of them fails |

The project's own checks, each seen to fail once on a bad input:

| check | target | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation and places, chains, layers | a scratch tree whose clock buffers were not yet legalized (four macro keep-outs with cells inside) |
| `scripts/check_placed.tcl` | legal cells and macros, every supply pin on a net | 8,740 unconnected repair buffers of run place0 |
| `scripts/check_clock_tree.sh` | insertion delay at most 350 ps, skew at most 80 ps, SRAM pins included, every corner and mode | a lowered limit, a disconnected SRAM clock pin, a missing or truncated database; and route3 itself |
| `scripts/check_final.tcl` | SLVT share, layers, pins, slice displacement, utilization at placement | a scratch database with one fault for each item |
| `tb/fourstate/run.sh` | no control output unknown after reset, four-state, on a netlist | `--mutate reset` and `--mutate gate`; and the synthesized netlist before the power-up fix |
| `scripts/check_scan_shift.sh` | a pattern flushed through every chain | a scratch copy of route3's final database with one flop of chain 3 bypassed (`SCAN FAIL`, 808 of 1,614 bits wrong) |
