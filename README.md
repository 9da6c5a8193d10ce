# bdof_satd

`bdof_satd` is the bi-directional optical flow (BDOF) refinement and SATD cost
unit of a VVC encoder. It takes the two 14-bit predictions of a bi-predicted
16x16 luma candidate with their one-sample border, refines them exactly as
H.266 defines BDOF for 10-bit luma, and returns the SATD of the refined block
against the original. It is hardened flat on ASAP7 at 1.0 GHz, with six
fakeram7_64x256 macros and eight sample lanes (`LANES = 8`), and handed to
the encoder-core integrator as a hard block.

The result equals a decoder's reconstruction wherever no prediction sample of
the candidate was saturated to the 14-bit range; the specification
(section Input samples) gives the limit.

![final layout](runs/route16_layout.png)

Final layout of release 1.3 (run route16), cells
coloured by unit: the window macros at the north centre, the gradient-row
and original macros in columns on the west and east edges, and the lanes
between them.

## Status

The block is **not signed off**. Release 1.3 is commit 9bd3d78 (tag
`v1.3`), and its figures come from run route16: a clean checkout built
through routing, whose ECO round and sign-off ran again from the routed
database once the round could delay port registers clocked early (run
record of route16). The sign-off command's verdict is SIGNOFF OPEN (26
checks pass), and the one open check is the mutant count (25 of 30 caught
against 26), which stands in signoff/pending with the reasons of its five
survivors (run record of survivors1). The
release bars fail on that check alone. Every project check
passes: clock tree at every corner, final layout, abstract, interface,
four-state and scan shift.

Release 1.3 carries the register port change: the core carries out no
register access during its reset, and an access carried out just before
the reset keeps its acknowledge level through it, so a read acknowledged
before the core has left reset returns the value from before the reset
(release 1.2 returned the reset state in 188 of 295 such reads of the bench
run `test=access_resets`). Releases 1.2 (commit d490e1c, tag `v1.2`, run
route14), 1.1 (commit 8ea7254, tag `v1.1`, runs route10 and route11) and
1.0 (commit a2c9b0b, tag `v1.0`, runs route7 and release1) are described
in the release notes with what changed since.

| target | specification | measured on route16 |
|---|---|---|
| core clock at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +31.5 ps worst slack, extracted (`u_corr.out_column[0]` to `u_corr.sgydi[16]`) |
| hold | 8 ps uncertainty at FF | +4.2 ps worst slack at FF in func, +4.3 ps in shift (`row_data[671]` to `u_row_fetch.in_row_q[671]`) |
| throughput | candidate cycles x lanes at most 288 | 36 x 8 = 288 (bench `test=workload`) |
| outline | 2:1, 54% utilization | die 257.04 x 130.68 um (33,590 um2), core 252.72 x 126.36 um, 54.63% at placement |
| cells | about 48,000 placed | 48,253 synthesized; 50,353 at placement, taps aside (cell area 8,018 um2, `scripts/cell_mix.tcl` on route16's placed database); 59,873 at the end (cell area 9,041 um2) |
| SLVT share | at most 35% | 9.0% (5,393 of 59,873 cells) |
| bit-sliced registers | within 1 um of their sites after final repair | 3,339 registers, all at 0.000 um |
| insertion delay, skew | 350 ps, 80 ps at every corner; aim 75 ps of skew at SS | 348.9 ps and 63.6 ps at SS, 280.8 and 55.7 ps at TT, 252.9 and 57.9 ps at FF (aim met; insertion delay 1.1 ps inside the limit) |
| port-register skew | 5% of the period at every corner | 36.3 ps at SS, 28.2 ps at TT, 29.6 ps at FF |
| clock pin slew at TT | 60 ps | 23.8 ps (`u_row_fetch.in_row_q[682]`) |
| routing, DRC, LVS | clean | no router marker, drc and lvs pass |
| electrical | slew at most 320 ps, no port meeting logic without a buffer | pass (worst slew 298.1 ps at SS) |
| equivalence, RTL comparison, gate simulation | pass | pass |
| power, IR drop | 3% per rail | 78.4 mW on the workload (estimate, SRAMs at 2.5 mW each); 1.9% (13.3 mV) static drop |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 25 of 30 (miss), 17 of 20 |
| hand-off views against sign-off | timing from the views matches sign-off at the ports | 5,550 port checks within 41 ps, both modes at SS, TT and FF |

signoff/pending lists every miss that stands, with its figure.

## Open items

- Hold margin: +4.2 ps at FF on the final database (+2.2 ps on the
  hand-off SDCs), on `u_row_fetch.in_row_q[671]`, the register that the
  ECO round delayed most; the round's hold repair works to 10 ps but timed
  its new clock nets without parasitics. Flat timing at the top can read a
  block's hold a few ps worse than the block alone (route14 had +8.7 ps).
- Insertion delay: 348.9 ps at SS, 1.1 ps inside the 350 ps limit and
  18.9 ps over the 330 ps aim (route14: 331.7 ps). The late end,
  `g_lane[2].u_lane.psum[11]`, comes from the tree of route15's and
  route16's placement and was not traced.
- Port registers on clock branches: the tree stage leaves a register on a
  branch when no leaf of its root lies within 30 um (`u_row_fetch.in_row_q[671]`
  in route16), and only the ECO round's delay step brings its arrival to
  the mean.
- Mutants: 25 of 30 caught against 26, the same five survivors since
  release 1.0 (run record of survivors1). The command's equivalence proof
  cuts the kit clock gates out and observes their enable and test pins, so
  it counts 4 (solver gate held open), 24 (lane gate opening one cycle
  late) and 13 (correction lane 5's test enable inverted) as changing an
  output: their gate pins, in frames 4 and 52 and at once. Its set-aside
  analysis, which follows the gated clocks, stops at its CPU limit on 4 and
  24; without the limit it finds differences for 2, 13 and 31, each only
  after a core reset shorter than the specified 8 cycles or with none
  before use, inside a reset, with cut SRAMs or adders giving free values.
  No sequence that the interface allows shows any of the five at a port:
  the survivor search (`tests/survivors/run.sh`) finds no difference at any
  port or enabled SRAM pin in 13 bench runs each, and the gate bench catches
  4, 13 and 24 at their gates. The sign-off bench may not look inside the
  design, so the count stays, signoff/pending gives it as the command's
  miss, and `signoff run --release` fails on this check alone.
- Clock pin slew: route13's sign-off failed `clocks` on a register that
  the tree builder had hung on a clock branch (75.4 ps at TT against 60
  ps). The tree stage now moves such registers to a leaf; route14 passed
  with 48.1 ps and route16 with 23.8 ps. `u_row_fetch.parity_event`, with
  no leaf within 30 um, keeps its branch, which the global router routes
  on the signal layers; it read 35.5 ps at TT in route14 (run record of
  route14) and was not read apart in route16.
- Hold buffers: 7,449 after the tree, 1,045 at global route and 106 in the
  ECO round in release 1.1; 6,535, 901 and 186 in release 1.2 (route14);
  6,654, 878 and 363 in release 1.3 (route16).
  Sorted by `scripts/hold_classes.tcl`, the SRAM inputs took 3,251 of
  those after the tree in route9 (route8 2,319), since the SRAM clock pins
  stay above the earliest register, and the input ports 3,118. The tree
  stage alone with no guard on the SRAM clock pins put in 7,058 on the
  same placement (run record of route10); the route and the extraction of
  that choice were not run. Most of the input ports' need is set by the
  port budgets, the derate between the reference pin and the capture pin,
  and the flop's hold, and an earlier input clock passes the rest to the
  macros' write data. Moving the input registers' gate up the tree saved
  6.2% of the hold buffers but left 1.5 ps of setup at global route and
  79.4 ps of estimated skew at FF, so it was not kept (runs cts1 and cts2).
- The timing models are nominal on their setup and hold arcs, so the
  interface tolerance is 41 ps, and the check cannot tell the models of the
  database before the ECO round from the final ones (integration notes,
  Interface timing).
- The ECO round routes every signal net again (80 minutes in route7, 75 in
  route10, 69 in route11, 82 in route12, 77 in route13, 82 in route14,
  46 in route16's second round on this machine),
  because its incremental route stopped on a pin without access point in
  route6. Probes of a round that
  routes only the changed nets, on route9's and route11's routed databases,
  met the same stop (DRT-1231) at pins that no change touched and used as
  much memory as a full route (run records of route10 and route12).

## Release

Releases 1.3, 1.2, 1.1 and 1.0 are described in the release notes
(doc/release_notes.rst), and the hand-off views, their checks and the
integration figures in the integration notes (doc/integration.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bdof_pkg` holds widths and latencies |
| tb/ | the self-checking top-level testbench; tb/unit/ the unit benches; tb/scan/ the scan shift bench; tb/fourstate/ the four-state Icarus run; tb/gates/ the clock gate bench; tb/crossing/ the register port crossing bench |
| model/ | the Python reference model |
| tests/ | model tests; tests/cases/ the vectors that the model writes; tests/survivors/ the survivor search (the mutant survivors against the design) |
| flow/ | OpenROAD-flow-scripts configuration, constraints by mode and Tcl hooks |
| scripts/ | the ECO round, the views, the project's own checks, the picture scripts, the sign-off excerpt of a run record and the integration notes' tables |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review and release notes (reStructuredText) |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run`
installs pytest and fails if any other tool is missing.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: model tests, unit benches, the gate bench, the crossing bench and the survivor search, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and placement checks, and `signoff run --early` on the placed database |
| `make place`, `make finish` | the flow under build/flow/, to placement or to the final database and GDS |
| `make eco` | the ECO round on the routed database (specification, ECO round); its `eco` variant is the final database |
| `make views` | the hand-off views in build/views/ (integration notes, Views) |
| `make interface` | the views' timing models against flat timing at the ports (integration notes, Interface timing) |
| `make abstract` | the abstract LEF against the final database, and the port lists of the views (integration notes, Views) |
| `make signoff` | the flow to GDS, the ECO round, the views and their interface check, the full `signoff` run, its timing checks on the hand-off SDCs, the project's own checks (the abstract check among them) and the layout picture; it fails if any of them fails |
| `make release` | `signoff run --release` on the result of `make signoff` |
| `make survivors` | the survivor search alone (run record of survivors1) |

The project's own checks, each seen to fail once on a bad input:

| check | target | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation and places, chains, layers | a scratch tree whose clock buffers were not yet legalized (four macro keep-outs with cells inside) |
| `scripts/check_placed.tcl` | legal cells and macros, every supply pin on a net | 8,740 unconnected repair buffers of run place0 |
| `scripts/check_clock_tree.sh` | insertion delay at most 350 ps, skew at most 80 ps, SRAM pins included, SS, TT and FF in both modes | a lowered limit, a disconnected SRAM clock pin, a missing or truncated database; and route3 itself |
| `scripts/check_final.tcl` | SLVT share, layers, pins, slice displacement, utilization at placement | a scratch database with one fault for each item |
| `scripts/check_abstract.tcl` | the abstract LEF's size, pin shapes and obstructions against the final database; the same port names and directions in the LEF, netlist and models | a pin moved by one track, a deleted pin, a layer without obstruction, a wrong size, a model with a renamed pin; and route7's models, whose supplies were plain inputs |
| `scripts/check_interface.sh` | each hand-off timing model within 41 ps of flat timing at every port, both modes at SS, TT and FF | models of an older layout, a missing or truncated model, a session time-out, a port slack without a path |
| `tb/fourstate/run.sh` | no control output unknown after reset, four-state, on a netlist | `--mutate reset` and `--mutate gate`; and the synthesized netlist before the power-up fix |
| `tb/gates/run.sh` | every stage-group clock gate's edges against the specification's gating rule, each cycle of five bench runs on the RTL | copies of the RTL with mutant survivors 4 (solver gate held open), 13 (correction lane 5's test enable inverted) and 24 (lane gate without its busy term), written by `tests/survivors/make_copy.py --plain` |
| `tb/crossing/run.sh` | `csr_block` behind the reset synchronizers, 3,000 accesses a seed with core resets of 8 to 40 cycles falling at 250 ps steps: no access in a core reset, read data unchanged and no second acknowledge level from its rise until `csr_ack` takes the data, `csr_ack` only for an acknowledged access, three seeds | its own two copies of `csr_block`: the access without its reset term with the level cleared by the reset (an access in the reset), and the level cleared by the reset (an access repeated after a short reset); and `csr_block` of release 1.2 |
| `tests/survivors/run.sh` | no difference at any port or enabled SRAM pin between the design and a copy with one mutant survivor's change, 13 bench runs each | its own copy with the even-bank window one row short, in every run |
| `scripts/check_scan_shift.sh` | a pattern flushed through every chain | a scratch copy of route3's final database with one flop of chain 3 bypassed (`SCAN FAIL`, 808 of 1,614 bits wrong) |
