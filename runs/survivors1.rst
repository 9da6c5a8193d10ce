Run survivors1: the five mutant survivors against the command's proofs
======================================================================

survivors1 reads the sign-off command's two analyses of the five mutants
that the benches do not catch (25 of 30 caught, 26 needed), finds the input
sequence behind each verdict that the analyses reach, and judges it against
the specification. It was run on 2026-12-28 on main (commit e8ed672 for the
command's runs, 3e82251 for the project's search). The RTL, the draw and the
sign-off bench did not change. The count stays at 25 of 30: no sequence that
the interface allows shows any of the five at a port, so the bench gets no
new run, and no flow run was needed.

What was run
------------

* ``signoff run signoff/bdof_satd.toml --only mutants``, three times, each
  into a folder of its own (225 s each): the same draw, the same five
  survivors (2, 4, 13, 24, 31), 25 of 30 caught with 2 others proved
  equivalent, 17 of 20 in control logic.
* The command writes each mutant's network for its two analyses
  (``proofN.blif`` for the equivalence proof, ``spreadN.blif`` for the
  set-aside analysis, with ``proof.json`` and ``spread.json``) into its
  ``mutants/proofs/`` folder and deletes it after the analysis. In the third
  run the five survivors' networks were copied as they were written, and
  copied again until their size stopped changing; the logged ABC command on
  those copies gives the logged verdicts (spread4 still searching when its
  15 s CPU limit ends it, spread13 "Output 1 of miter "spread" was asserted
  in frame 11"). Copies taken the moment a file first appeared, in the second
  run, were partial and gave other verdicts; they were discarded.
* Each logged ABC command was run again on the copies, with the
  counterexample written out (``write_cex``). For the equivalence proofs the
  miter was built with the inputs kept in their order (``miter -n``; the
  logged ``miter`` sorts them by name), which gives the same verdict in the
  same frame. A multi-output miter of the same networks (``miter -n -m``)
  with ``bmc3`` names the output that differs. The set-aside analyses
  (``pdr``) were also run without the CPU limit, up to 40 minutes each.
* Names: the networks' inputs and outputs are numbered, so each was named
  from the cells that it drives or that drive it in ``proof.json`` or
  ``spread.json`` (each cell carries its source line). In the proof
  network, input 0 is ``clk``, 1 is ``row_valid``, 730 is ``rst_n``, and
  every clock, the kit clock gates' outputs among them, has a tick input of
  its own. Its 1,346 observed outputs hold the top ports, the SRAM input
  pins and the enable and test pins of the kit clock gates: the proof cuts
  the clock gates out, so a gated register may load in any cycle whatever
  its gate's enable is, and the enable pin itself is observed.

The counterexamples
-------------------

Frames count rising edges of ``clk`` from the start of zeros, in which the
core's reset synchronizer reads reset.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

 * - mutant
   - change
   - equivalence proof (``proofN``, 20 s CPU)
   - set-aside analysis (``spreadN``, ``pdr``)
 * - 4
   - bit 0 of ``u_solve_enable``'s next count inverted after the choice between reload and count-down (``rtl/stage_enable.sv:19``)
   - differs in frame 4: ``rst_n`` high in frames 0 and 1, ``clk`` ticking, nothing else; the first output to differ is the solver clock gate's enable pin (``stage_en | rst`` of ``rtl/shift_solver.sv:69``), 0 in the design and 1 in the mutant
   - no verdict at the 15 s limit; no verdict in 40 minutes without it (stopped there)
 * - 13
   - test enable inverted at pin SE of correction lane 5's clock gate (``rtl/clock_gate.sv:9``)
   - the network is combinational and differs at once: the observed SE pin is the inverse of ``scan_en``
   - differs in frame 11 (0.5 s): ``rst_n`` high in frame 0 only, so the core leaves reset for one cycle (frame 3) and enters it again; the sums of two correction lanes, whose adders this analysis cuts out, take free values in frames 2 and 3; the difference shows inside the core's second reset
 * - 24
   - the busy term of ``u_lane_enable.enable`` stuck at 0 (``rtl/stage_enable.sv:25``)
   - differs in frame 52 (``bmc3``: frame 48): ``rst_n`` high throughout, rows offered from frame 3; the first output to differ is the gradient lanes' clock gate enable pin (``stage_en | rst`` of ``rtl/gradient_lane.sv:37``), the first time the lanes start after 4 or more idle cycles
   - no verdict at the 15 s limit; no verdict in 40 minutes without it (stopped there)
 * - 2
   - reset of ``u_row_fetch.orig_data_q`` lost (``rtl/row_fetch.sv:472``)
   - no output differs in 7 frames; the proof stops at its limit of 8 frames (0.00 s), undecided
   - no verdict at the limit; without it, differs in frame 86 (80 s): ``rst_n`` high from the start, rows and costs moving, then ``rst_n`` low for one cycle (frame 75), high for two and low again from frame 78, so the core's first reset lasts one cycle; the difference shows five cycles into the second
 * - 31
   - bit 0 of the constant of ``row >= 4'd11`` in the odd-bank window inverted: row 10 also enters the odd bank (``rtl/correlation_accum.sv:82``)
   - no output differs in 7 frames; stops at its limit of 8 frames, undecided
   - no verdict at the limit; without it, differs in frame 79 (730 s): ``rst_n`` high from the start, a register write in frame 3, rows offered, the window SRAMs' read data and a row-sum adder free (cut out), then ``rst_n`` low from frame 74; the difference shows in frame 79, two cycles into the core's reset

Against the specification
-------------------------

* 4 and 24: the sequences are those of ordinary traffic, but for the reset
  that the specification asks before use (Resets and the streams: at least
  8 cycles low), and after such a reset they show the same thing. What
  differs is a clock gate's enable pin, not a port or an SRAM pin. Mutant 4
  holds the solver's gate open in every cycle out of reset (its count
  settles at 1 when idle, or at 19 after a reload, and never returns to 0),
  so idle solver stages take edges that load nothing any valid bit marks
  (the survivor search sees no difference at a port or an SRAM pin).
  The earlier account of mutant 4, the gate held one cycle longer, was
  wrong. Mutant 24 opens the lane gate one cycle late when the lanes start
  after 4 or more idle cycles; that edge loads values that the next edge
  replaces before any valid bit reaches them.
* 13: the proof's difference is the inverted test pin itself. The set-aside
  analysis needs a core reset that lasts one cycle from power-up (the
  specification asks at least 8 cycles) and sums that its cut adders
  cannot be shown to produce, and its difference shows inside a reset.
  The analysis names no output, so which register or pin differs there was
  not read.
* 2: the only difference found needs a core reset of one cycle, against
  the specified 8 (Resets and the streams). In a reset of 8 cycles or more
  ``orig_data_q`` takes ``orig_read``, which comes from a delay line that
  the reset clears, so it is 0 when the reset ends, and meanwhile the reset
  forces both of its readers.
* 31: the difference found starts without the reset before use and shows
  inside a reset, with free SRAM read data and free adder sums. In every
  candidate, row 11 reloads the odd bank after row 10 and before the bank is
  read again, so row 10's sum is never read.

So no counterexample is a sequence that the interface allows and that
shows the change at a port. No output of the interface is left unspecified
in any cycle in which these mutants act: ``cost_data`` is 0 while
``cost_valid`` is 0 and held while a cost waits, ``csr_rdata`` is 0 while
``csr_ack`` is 0, and the bench checks both in every cycle already.

The project's own checks
------------------------

* Survivor search (``tests/survivors/run.sh``, ``make survivors``, part of
  ``make ci``): the top-level bench drives the design, and a copy with one
  survivor's change, written from the change that the mutants report
  describes (``tests/survivors/make_copy.py``), takes the same inputs. After
  the first reset of 8 cycles, every output is compared at every edge of its
  clock and every SRAM's enable, and its address, write enable and write
  data whenever either copy enables it. Thirteen runs of the bench for each
  survivor, resets included and ``scan_en`` at 0: no difference for any of
  the five, each over 127,028 ``clk`` cycles, 25,275 ``cfg_clk`` cycles and
  237,315 SRAM accesses. A copy whose even-bank window ends one row early
  differs in all 13 runs (first at ``cost_data``), which shows that the
  search sees a change. The six copies run side by side in 1 min 49 s.
  Both copies start with every register at 0 (the bench's random start is
  not used, since it would differ between the copies). A longer search,
  ``SURVIVORS_SEEDS=30 tests/survivors/run.sh`` (30 more seeds of each of
  the random, backpressure and reset runs, 2 min 29 s): no difference for
  any of the five in 103 runs each, over 859,150 ``clk`` cycles, 170,866
  ``cfg_clk`` cycles and 1,705,352 SRAM accesses; the changed window differs
  in all 103.
* Gate bench (``tb/gates/run.sh --rtl``) on the same copies written with
  their own module names (``make_copy.py --plain``): fails on 4 (solver
  gate, an edge where the rule gives none, 13 ns), 13 (correction lane 5,
  12 ns) and 24 (lane gates, no edge where the rule gives one, 57 ns) in
  each of its five runs.
* Scratch bounded model check, not in the repository: the command's mutated
  netlist with each kit clock gate turned into an enable of the registers
  behind it, the SRAMs cut out (their read data free and every input pin
  compared in every cycle, idle or not), ``cfg_clk`` taken as ``clk``, a
  start of zeros and every input free, any reset length and ``scan_en``
  included. ``bmc3`` for 600 s each found no difference in 41 frames for
  13 and in 25 frames for 4 and 24. ``pdr`` on the miters of 4 and 24,
  after ABC's register correspondence, gave no verdict in 30 minutes each,
  nor did interpolation (``int``) in 40 minutes each (stopped there), so
  these are bounds, not proofs.

What stays open
---------------

The count is 25 of 30 against 26, and release bars fail on it. For 4 and
24 the difference that the command counts is its own observed clock gate
pin, and its set-aside analysis, which follows the gated clocks, stops at
its CPU limit; signoff/pending therefore states this miss as the
command's, with the gate bench and the survivor search standing in. The
only differences found for 2 and 31, and for 13 past its own pin, need a
core reset shorter than the specification's or none before use.
