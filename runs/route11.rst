Run route11: clean build of release 1.1
=======================================

route11 is a clean clone of commit 8ea7254 built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, and ``make release NUM_CORES=6`` beside it once the ECO
round had written the final database. Its flow inputs are route10's (commit
9bc12ca); the commits between change only the pending list and the records.
It is the build of release 1.1 (release notes, Release 1.1).

Every stage repeated route10. The placed, tree-stage and routed databases
and the ECO round's final database have route10's checksums (SHA-1 of
``3_place.odb`` 25d4a236..., of ``4_cts.odb`` 18274a61..., of
``5_2_route.odb`` c8ed420c..., of the ``eco`` variant's ``6_final.odb``
020c31f0...), the detailed router left route10's markers after every pass
in both routes (15,865, 1,819, 1,198, 21, 0 in the flow's route), hold
repair put in 7,449 buffers after the tree, 1,045 at global route and 106
in the ECO round, and the round's slew step put in the same one buffer. The
final DEF is route10's byte for byte, and so are the interface report and
every figure of the sign-off run but the bench's run time. route10's run
record therefore holds for this build as well; the sections below give
what was read again on route11.

=======================================  ==========================================
step                                     wall time
=======================================  ==========================================
synthesis to the routed database         1 h 57 min (detailed routing 62 min)
final stage, sign-off extraction         11 min
ECO round, with its final stage and GDS  1 h 21 min (detailed routing 1 h 9 min)
views, interface check, full sign-off,   1 h 6 min
own checks, picture
``make signoff`` in all                  4 h 36 min
``make release`` (beside the above)      42 min
=======================================  ==========================================

Scratch work at 1 to 3 threads shared the machine during the run: two
mutant runs of the sign-off command (``--only mutants``, 2 threads each,
during synthesis and placement), two tree-stage runs at 3 threads (during
global routing) and single-threaded OpenROAD sessions on route10's
databases (Probes beside the run, below).

Sign-off
--------

The full run of ``make signoff`` (``build/signoff/full``) gives SIGNOFF
OPEN, with the mutant count as the one open check (excerpt in
runs/route11_signoff.txt)::

   SIGNOFF OPEN bdof_satd (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``mutants`` stays at 25 of 30 with the five survivors of signoff/pending
(17 of 20 in control logic). Its ``--record`` left runs/signoff.csv as
committed, since route10's figures were already there. The command's
``sdc``, ``constrained`` and ``slack`` checks pass on the hand-off SDCs
(``build/signoff/handoff_sdc``). ``make release`` (``signoff run
--release`` at 6 threads) fails on the mutant count alone, and its record
check finds all 18 recorded figures within their tolerances::

   SIGNOFF FAIL bdof_satd (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst paths and the other figures are route10's (run record of
route10): setup +20.6 ps at SS in func (``u_corr.row_close`` to
``u_corr.sgx2[12]``) and +365.5 ps in shift, hold +6.6 ps at FF in both
modes (``u_row_fetch.in_row_q[220]`` to the ``u_win_l0`` SRAM), worst slew
263 ps at SS (``u_satd.u_cg.u_icg/ENA``, limit 320), clock pin slew 38.1 ps
at TT, port-register skew 38.3 ps, 1.90% static IR drop, 78.8 mW on the
workload (estimate), and the DRC deck's 258 rules pass on 73 of the die's
364 windows.

Own checks
----------

Every project check passes (``make signoff`` ended without "a check
failed"):

=========================  ============================================================
check                      result
=========================  ============================================================
interface timing           PASS, 5,550 port checks within 41 ps; the report equals
                           route10's line for line but for its folder names
clock tree                 PASS, 6 of 6 corner and mode runs: 327.6 / 77.5 ps at SS,
                           269.1 / 76.4 ps at TT, 240.7 / 77.5 ps at FF (insertion /
                           skew, limits 350 and 80 ps; aim 75 ps of skew at SS)
final layout               PASS, 6 of 6: utilization at placement 54.75% (54 +- 1), SLVT
                           10.7% (6,507 of 60,850 cells), 816 pins, 3,339 sliced
                           registers at 0.000 um
abstract                   PASS, 4 of 4: outline, 818 pins, 1,785,107 shapes inside
                           the obstructions, port lists of LEF, netlist and models
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains (1,551 flops in each of chains 0 to 6, 122
                           in chain 7)
layout picture             the same file as runs/route10_layout.png
=========================  ============================================================

Probes beside the run
---------------------

*Mutant proofs at a higher patience.* The sign-off command's help says that
``patience`` multiplies every tool's time-out. A scratch copy of the
configuration with ``patience = 40`` ran ``signoff run --only mutants``
(12 minutes at 2 threads): the same 25 of 30 with the same five survivors,
and the command's logs show the same CPU limits as at patience 4, 20 s for
each equivalence proof and 15 s for each set-aside analysis. For the survivors the
command's own proof and set-aside commands were then repeated from its
``.cmd`` files, on the inputs of a second scratch run, with a 600 s CPU
limit and stopped after 10 minutes: the set-aside analysis left 4, 24 and 31
undecided and found an output difference for 2 in frame 86, and the
equivalence proof left 2 and 31 undecided and found a difference for 24 in
frame 52. Both work on a model whose inputs are free from a start of zeros,
so the specification's reset of at least 8 cycles is not among their
assumptions. Forty times the limit replaced none of the five, so the time
limit is not shown to be their cause, and signoff/pending keeps the row
without a 'tool:' reason.

*Branch buffers centred.* The late end of the tree is the row-fetch
distribution gate's level-2 net ``clknet_2_1__leaf_u_row_fetch.dist_gclk``:
its driver sits at (109, 79) um, at its parent's tapping point, and nine of
its ten leaf buffers stand in a column at x = 68 to 80 um, y = 75 to 114 um,
the tenth at (88, 69). On route10's extracted final database that net takes 58.7 ps
from the driver's output to the last leaf buffer's input at SS, where the
tree stage's estimate reads 34.7 ps, and 47.0 of its 113.5 um of wire lie on
M4, below the M5 to M7 that the floorplan sets for clock nets that drive
no register. The global route's guides already put it there, and a scratch
global route of route10's tree-stage database without timing repair did the
same (66 um of M4 guides), so the router, not a later repair, leaves it on
M4. Of the 149 clock nets that drive no register, ten have more than 15
um of M4 guides, this net the most (77.5 um), while the 149 together have
89% of their routed wire on M5 and M6. A scratch copy of the clock leaf step
moved every clock buffer that drives two or more clock buffers and lies
more than 20 um from the middle of its loads' box to that middle (24
buffers, that net's driver among them by 33.8 um), and ran the tree stage
at 3 threads on route10's placed database (7 minutes; the same stage
without the change wrote route10's tree-stage database bit for bit). Read
at the placement estimate at SS, skew over all register and SRAM clock pins went
from 65.8 ps to 87.3 ps: the ungated register tree's branch buffers moved
away from their parents' tapping points, and its leaves became the latest
sinks (384.5 ps against 363.0). The change was not taken.

*A full global route after the stage's repairs.* A scratch global route of
route10's tree-stage database, with the constraints read and without the
stage's repairs, kept the late net on M5 and M6 (71.8 and 53.0 um of
guides, 6.8 um of M4 pin stubs), and a full global route of route10's
repaired global-route database did the same. The stage's repairs route the
nets that they touch again incrementally, and that route gave the net the
signal layers. With ``flow/scripts/post_global_route.tcl`` (a full
``global_route`` at the end of the stage, then the guide file written
again), the global route stage on route10's tree-stage database at 8
threads put in route10's 1,045 hold buffers, and the full route took 87 s
with no overflow: the late net's M4 guides went from 77.5 um to its 6.8 um
of pin stubs and its neighbour ``clknet_2_0__leaf_u_row_fetch.dist_gclk``'s
from 29.1 to 16.5 um, while six other clock nets that drive no register
kept 34 to 63 um of M4 guides, as in a first route. Main takes the step
into the flow after release 1.1; its effect on the extracted tree is not
known until a full run.

Not run or not met
------------------

* ``mutants`` (sign-off and the release bars): 25 of 30 against 26, listed
  in signoff/pending.
* Skew is 2.5 ps over the specification's aim of 75 ps at SS and FF.
* The ECO round routes every signal net again.
* The lock check is not applicable in the clean clone, which has no locked
  copy beside it; at the commit of this record ``signoff run --only lock`` in the
  working checkout passes (2 of 2 items).
* The flow's own ``make lvs`` was not run, and the kit has no LVS deck.
