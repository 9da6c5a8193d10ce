Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case. Cases found later, by reading the plan or by runs and tests,
are entered at the end of the table. The covering test or run is named for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

 * - id
   - failing case
   - severity
   - fix, or reason for none
   - covered by
 * - DR1
   - A full-range edge at a half-pel position gives intermediate values outside 14 bits, so vx and 80 of 256 samples differ from a decoder's.
   - blocking
   - The sample is defined as the interpolator's value saturated to 0..16383; the model takes the same input, and the limit is stated.
   - model tests on saturated edges; bench run ``test=edges``; the limit is stated in the specification (Input samples) and the README
 * - DR2
   - A toggle crossing reset on one side drops a write and raises ``csr_ack`` during the core's reset, or invents an access; a read acknowledged during the core's reset returns the reset state.
   - blocking
   - Four-phase level handshake, each level reset in its own domain; a held request is served after a core reset. The core carries out no access while in reset, and the acknowledge level of an access carried out before the reset acted stays up through the reset until the request level falls, so its read data is not loaded again.
   - bench run ``test=access_resets``: core resets swept over the cycles of ``MODE`` and ``SCRATCH`` reads and writes at 8 and 24 cycles, and reads of ``MODE``, ``SCRATCH`` and ``CANDIDATES`` with ``rst_n`` falling at each 250 ps step from 8 to 22 ns after ``csr_req`` rises, at 8 and 40 cycles; a read acknowledged before the core has left reset must return the value from before the reset (313 such reads pass; 188 of 295 failed before the change); ``test=resets``: each reset alone and both, an access right after each reset
 * - DR3
   - Gate enables are 0 during reset, so gated registers keep X or scan contents; a gated cost FIFO can stop after a long stall.
   - serious
   - Every gate enable includes the synchronized reset; the cost FIFO, output register and valid bits run on the ungated clock.
   - four-state Icarus run of the synthesized netlist (``tb/fourstate``, passes on route2's netlist after the fix of DR15); bench runs ``test=resets`` and ``test=backpressure`` (long cost stop)
 * - DR4
   - A mode write in mid-candidate refines some subblock rows and averages others.
   - serious
   - Mode bits, tag and BDOF bit travel with the candidate; see DR13 for when they are sampled.
   - bench run ``test=registers`` (mode writes in mid-candidate)
 * - DR5
   - South macros under the window pair leave a 28.4 um strip for the centre lanes.
   - serious
   - South macros in facing pairs in the south-west and south-east corners; a channel between the window macros; row pins either side of the pair.
   - placed density and congestion maps of run place1, whose trial global route overflowed where L0 lay over the south-west pair; replaced by the columns of DR14
 * - DR6
   - One feed point a bump reads about 3.4% of static drop at 2 W/mm2.
   - serious
   - Each bump is a 16 um pad with several feed points on the straps under it; M7 carries straps.
   - signoff ``ir`` with the bump sources of signoff/bdof_satd.bumps.toml (runs route7, route8, route9, route10, route14 and route16: 1.9%, 13.3 mV)
 * - DR7
   - A hand-built trunk leaves gated branches unbalanced (84 ps on ASAP7).
   - serious
   - Gates per lane, placed with their registers; the tree is built from the port with clock wires estimated on M5; a hand trunk only if 350 ps is missed.
   - ``scripts/check_clock_tree.sh`` on the extracted final layout of run route7 (333.3 ps and 72.9 ps at SS, 242.9 and 70.6 ps at FF); route3 had missed both limits through one 31 um leaf (run record of route3), run route8 missed skew at every corner, run route9 passes at every corner (326.8 and 76.6 ps at SS, DR24), and so does run route14, the build of release 1.2 (331.7 and 68.2 ps at SS, 233.1 and 52.9 ps at FF)
 * - DR8
   - 830 ps of logic leaves no room for skew and clock derate between far regions.
   - minor
   - 730 ps between regions, 830 ps inside one.
   - placed timing at SS within 5% of the period
 * - DR9
   - A raw-reset bound fails against the 4.0 ns input delay in ``shift``.
   - minor
   - Both resets are held inactive by case analysis in ``shift``; the bound is a ``func`` constraint.
   - ``signoff run --early`` in both modes
 * - DR10
   - The throughput goal has no margin at eight lanes; one lost read slot gives 304.
   - minor
   - The next stored candidate starts in the slot after the last read of the previous one.
   - bench run ``test=workload`` (``FIGURE candidate_cycles``)
 * - DR11
   - The locked cell count is twice the estimate.
   - not adopted
   - The locked value is a ceiling; ``LANES`` is set at the first synthesis to come near 48,000.
   - first synthesis count in the specification
 * - DR12
   - No locked goal on insertion delay and skew.
   - not adopted
   - The command's figures leave out SRAM clock pins, so the project's own script measures them.
   - ``scripts/check_clock_tree.sh``, which counts the six SRAM clock pins (275.7 to 288.2 ps at SS on run route7, 282.2 to 298.3 ps on run route14, 287.5 to 317.6 ps on run route16)
 * - DR13
   - Candidates fully accepted but held back by a stopped cost stream are scored with a mode written after they were accepted.
   - serious
   - Mode bits are sampled when row 0 of a candidate is accepted and stored with its tag; the order is free only when the write overlaps that acceptance.
   - bench run ``test=registers`` (BDOF disabled while accepted candidates wait on a stopped cost stream)
 * - DR14
   - The facing south pairs reach 9 um under the window pair, and the 32 um strip between L0 and the south-west pair carries every east-west wire of the outer lanes (trial global route of place1: 488 overflow, all there).
   - serious
   - The gradient-row and original macros stand in columns on the west and east edges, pins facing the lanes; the slices share the width between the columns.
   - global route of run route2 (no overflow on any layer); ``scripts/check_floorplan.tcl`` holds each column clear of the window pair in x
 * - DR15
   - Both resets at their minimum length at power-up: the core leaves reset about 11 ns after the pins fall, before the configuration reset has cleared the request level (up to 20 ns), so an unknown request can carry out a write.
   - serious
   - ``cfg_rst_n`` also has a synchronizer in ``clk``, and the core ignores the request level while it is active.
   - four-state Icarus run (``MODE`` unknown before the fix, known after); bench run ``test=resets`` from a random start
 * - DR16
   - The tree builder's latency pass padded the register tree by ten buffers to match its estimate of the gated branches, which gave 330 to 460 ps of insertion and 128 ps of skew at SS.
   - serious
   - SLVT clock buffers, clusters of at most 12 sinks within 30 um and a buffer every 60 um; the SRAM clock pins stay on the builder's tree for gates and macros, which balanced them better than the nearest register leaf did. Registers that the clustering left more than 30 um from their leaf move to the nearest leaf of the same gate after the tree.
   - clock tree trials in the run record of route2; ``scripts/check_clock_tree.sh`` at every corner and mode (run route7: passes at SS, TT and FF; run route8: fails on skew; run route9: passes at every corner, DR24; run route14: passes at every corner)
 * - DR17
   - Register arrays that Yosys infers as memories are widened and reach the netlist as wide words, and the always-zero cost bits 23:22 are removed, so the sign-off comparison of RTL and netlist pairs the wrong registers and finds ``cost_data[22:23]`` without a partner (route5: 308 registers differ, 144 unmatched).
   - serious
   - Synthesis maps every array to one flip-flop word per element before Yosys's own script runs, and keeps the twelve zero cost flops.
   - sign-off ``rtl`` on a placed trial, on the routed database of run route6 and on the final databases of runs route7, route14 and route16 (every item passes)
 * - DR18
   - The last flop of a scan chain also feeds logic, so the ``scan_out`` port shares that net with no buffer of its own (route5: ``scan_out[7]``; a second ECO round made a loop at ``scan_out[3]``).
   - serious
   - Stitching ends every chain on a buffer of its own at the port, from placement on.
   - sign-off ``electrical`` and ``structure`` on the final databases of runs route7, route14 and route16 (13 of 13 and 6 of 6 items pass in each); neither ECO round found a scan output to buffer
 * - DR19
   - Three of five mutant survivors change only the clock edges of an idle stage group, which no port shows, and the specification gave no gating rule that a test could hold them to.
   - moderate
   - The specification gives the gating rule of every stage-group gate (Clocks and resets), and the gate bench checks every gate's edges against it each cycle. The sign-off bench may not look inside the design, so the three stay survivors of the sign-off count.
   - ``tb/gates/run.sh`` in ``make ci`` (fails on copies with survivors 4, the solver gate held open, 13, correction lane 5's test enable inverted, and 24, the lane gate without its busy term; run record of survivors1); signoff/pending
 * - DR20
   - The SRAM clock pins are balanced to the registers that drive them, and the macro asks for 50 ps of hold at every input, so 3,501 of route5's 8,400 hold buffers after the tree sat at SRAM inputs.
   - moderate
   - The last buffers of each SRAM's delay chain are removed after the tree, never below the earliest register clock pin.
   - hold buffer count after the tree (route5 8,400, route6 and route7 7,260, route14 6,535, route16 6,654); ``scripts/check_clock_tree.sh`` with the SRAM pins included
 * - DR21
   - The ECO round's detailed route, left to route only the changed nets and those beside new cells, stopped in its third pass with DRT-1231 at ``u_row_fetch.in_row_q[240]/SE``, an untouched scan enable pin with no new cell within 11 um (route6, three rounds).
   - serious
   - The round takes up every signal wire and routes it again from the kept global-route guides; clock nets keep their wires. Hold is repaired to 10 ps, since every short path is routed anew.
   - the ECO rounds of runs route7, route10 and route14 (139, 107 and 189 new or resized cells, every signal net routed again in 80, 75 and 82 minutes, no marker and no stop); a probe of a round that routes only the changed nets on route9's database met DRT-1231 again at ``u_corr.acc_gxgy[13]/SI`` in its first pass (run record of route10)
 * - DR22
   - Timing models from ``write_timing_model`` with the constraints' 10 fF output load count that load into every clock-to-output arc, on top of the integrator's own (route6: outputs 12 to 31 ps pessimistic on setup and 11 to 24 ps optimistic on hold), and give the raw resets an arc that takes the clock latency off their ``-ignore_clock_latency`` bound (``rst_n`` 266 ps optimistic at SS).
   - serious
   - The models are written with no output load and no port driver, and without arcs from the raw resets, whose bound the integration notes give.
   - ``scripts/check_interface.sh`` on runs route7, route14 and route16 (5,550 port checks within 41 ps in each; models of an older layout fail it)
 * - DR23
   - Hand-off SDCs written at SS alone count every port budget from a register near the SS mean, which sits 8.2 ps off the mean at TT, so the budgets are easier than the specification's there (the command's ``sdc`` check on route6).
   - moderate
   - The SDCs are written from a session with all three corners, and each budget is tightened by its reference pin's largest distance from the mean (0.5 ps on ``clk``).
   - the command's ``sdc``, ``constrained`` and ``slack`` checks on the hand-off SDCs of runs route7, route14 and route16 (each passes)
 * - DR24
   - With placement repair kept to buffers of x8 and below, the tree built on the new placement strings ten leaf buffers of the row-fetch distribution gate over about 45 um on one level-2 net (43 ps of wire and 138 ps of slew at the last leaf at SS), and an SRAM clock pin that the tree stage moved earlier by its placement estimate lands 43 to 57 ps lower after extraction: skew 89.1 ps at SS, 81.1 at TT and 80.4 at FF (route8).
   - serious
   - The early end was the cause that the tree stage can see: the write gate's 320 registers hung without the delay buffers its clone had. Every clock gate whose earliest register lies more than 25 ps below the median at the estimate gets a delay buffer ahead of its clock pin (``flow/scripts/gate_balance.tcl``), and the SRAM chains stop 15 ps above the earliest register. A re-centred or split level-2 net was not taken: of 121 branch nets with two or more buffer loads, many sit off their loads' median by design, at the tapping point of their parent. Moving every branch buffer that lies more than 20 um from the middle of its loads to that middle raised the skew at the tree stage's estimate from 65.8 to 87.3 ps (run record of route11).
   - ``scripts/check_clock_tree.sh`` on runs route9, route10 and route11 (all pass at the six corner and mode runs; route10 and route11, one database: 327.6 / 77.5 ps at SS, 269.1 / 76.4 at TT, 240.7 / 77.5 at FF); run route8 failed all six; route12's routed database before its stopped ECO round, at SS in func: 344.5 / 77.7 ps, the late end the ungated register tree behind an eight-buffer delay chain, which ``flow/scripts/chain_trim.tcl`` now shortens (run route13, the first full run with it: 333.4 / 65.6 ps at SS, 273.2 / 61.1 at TT, 246.1 / 64.5 at FF; run record of route13); run route14, the build of release 1.2: 331.7 / 68.2 ps at SS, 263.0 / 54.8 at TT, 233.1 / 52.9 at FF, all six pass (run record of route14)
 * - DR25
   - The ECO round's ``repair_design`` has no estimate on the routed database (``EST-0027``), so a slew that only the extraction shows is left: in route9 the scan enable of the clock gate clone of the write gate, 130 um from the rest of its net, read 221 ps estimated and 411 ps extracted, and sign-off failed ``electrical`` on it (391.5 ps at SS against 320).
   - serious
   - Before its repairs the round puts one buffer on each net with a pin over its slew limit on the extraction, halfway from its driver to the middle of those pins (``flow/scripts/eco_slew.tcl``), inside the round's incremental global route. Taken a pin at a time, as it was until route12, the step chained 13 buffers on one net, five of whose nets got no guide because the incremental route began after the step, and route12's round stopped unrouted (run record of route12).
   - run route10 (one buffer; the pin reads 58 ps extracted at SS, every slew item of sign-off passes, worst 263 ps at SS); route9 failed ``electrical`` on the pin; the per-net step and the new order are checked on route12's routed database up to the round's global route (three buffers, every net guided) and in runs route13 (two buffers, every net routed, worst slew 289.5 ps at SS, every slew item of sign-off passes) and route14 (two buffers, every net routed, worst slew 291.5 ps at SS, every slew item of sign-off passes)
 * - DR26
   - The tree builder hangs a few registers straight on a branch, a net that also drives clock buffers, where they see the branch's slow edge: in route13 the core reset synchronizer's second stage sat at the far end of a level-3 net of the ungated register tree with eight ``BUFx16f`` loads, and its clock pin read 75.4 ps at TT against the 60 ps limit, so sign-off failed ``clocks``. The global router takes a clock net with a register pin for a leaf and routes it on M2 to M4, so the whole branch was slow (68.6 to 92.0 ps at its leaf buffers).
   - serious
   - After the tree, a register on a branch moves to the nearest leaf of the same root within 30 um, however near its own median, and no branch is a target (``flow/scripts/clock_leaves.tcl``). A register with no leaf within reach stays and is reported.
   - run route13 (fails ``clocks`` on that pin, before the step); the tree stage on route13's placement with the step: three of the four such registers move and their branches' guides go to M5 and M6, ``u_row_fetch.parity_event`` (34.2 ps at TT in route13) stays and its branch stays on M2 to M5 (run record of route13); run route14, the first full run with the step, on the same placement: the same three registers move, the old failing pin reads 11.0 ps at TT before the ECO round, ``u_row_fetch.parity_event`` 35.5 ps, and sign-off passes ``clocks`` with 48.1 ps at most (run record of route14)
 * - DR27
   - The sign-off command's equivalence proof cuts the kit clock gates out and observes their enable and test pins, so it counts survivors 4, 13 and 24 as changing an output: a gate pin, which no port shows. Survivor 4 had been described as the solver gate held one cycle longer; its counterexample shows the gate held open in every cycle out of reset. The set-aside analysis finds differences for 2, 13 and 31 only after a core reset shorter than the specified 8 cycles or with none before use.
   - moderate
   - No change to the RTL, the draw or the sign-off bench. Each survivor's counterexample in both of the command's analyses is read and judged against the specification (run record of survivors1). A survivor search runs the bench with a copy of the design carrying one survivor's change beside it, comparing every port and every enabled SRAM access, and signoff/pending states the count as the command's miss, with that search and the gate bench standing in.
   - ``tests/survivors/run.sh`` in ``make ci`` (no difference for any of the five in 13 runs each; a copy with the even-bank window one row short differs in all 13); ``tb/gates/run.sh`` on the copies of 4, 13 and 24 (fails on each); signoff/pending
 * - DR28
   - A register on a port path that the tree stage leaves on a clock branch, with no leaf of its root within 30 um, sees the branch's early edge: in route16 ``u_row_fetch.in_row_q[671]`` arrived 65.5 ps before the mean at SS and 52.3 ps at TT, against 5% of the period, and its first sign-off failed ``clocks`` on port skew; the project's clock tree check failed on skew too (92.8 ps at SS).
   - serious
   - Before its repairs the ECO round gives every port register more than 40 ps before its clock's mean (late arrivals at SS on the extraction) BUFx2 cells in series ahead of its clock pin until it lies within 15 ps of the mean, and routes the clock nets whose pins changed again (``flow/scripts/eco_port_skew.tcl``). The tree stage itself is unchanged.
   - run route16's first sign-off (fails ``clocks``, before the step); its second ECO round on the same routed database (12 buffers on five registers) and sign-off: ``clocks`` passes with 36.3 ps of port skew at SS, the clock tree check with 63.6 ps of skew at SS (run record of route16)
