Run route14: clean build of main after route13, release 1.2
============================================================

route14 is a clean clone of commit d490e1c built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on (started 16:14), and ``make release NUM_CORES=6`` beside
it once the ECO round had written the final database. It is the first full
run of the two flow changes made after route13 (commit 01f56e9): the tree
stage moves a register hung on a clock branch to the nearest leaf within
30 um (``flow/scripts/clock_leaves.tcl``), and the ECO round repairs setup
to 15 ps (``ECO_SETUP_MARGIN`` in ``scripts/eco.sh``).

The sign-off command's full run gives SIGNOFF OPEN with 26 checks passing
and ``mutants`` the one open check, as in release 1.1; ``clocks``, which
failed in route13, passes with 48.1 ps of clock pin slew at TT. Every
project check passes. Against release 1.1, setup slack rose from +20.6 to
+32.8 ps, hold from +6.6 to +8.7 ps, and the clock tree's skew at SS fell
from 77.5 to 68.2 ps, inside the specification's 75 ps aim. route14 is
release 1.2 (commit d490e1c, tag ``v1.2``).

==========================================  =====================================
step                                        wall time
==========================================  =====================================
synthesis to placement                      16 min
tree stage                                  5 min
global route stage                          15 min
detailed routing                            1 h 2 min
final stage of the routed database,         14 min
sign-off extraction
ECO round, with its final stage and GDS     1 h 38 min (detailed routing 1 h 22 min)
views, sign-off, own checks                 1 h 9 min
``make signoff`` in all                     4 h 39 min
``make release`` (beside the above)         44 min
``signoff run --release`` after the record  35 min
==========================================  =====================================

Beside the run: one single-threaded timing session on the routed database
before the ECO round (clock pin slews at TT, below), and the writing of
this record.

Placement to the routed database
--------------------------------

The placed database is route12's and route13's (SHA-1 of ``3_place.odb``
eae73b3a...), and the tree stage wrote the database that the 4-thread
stage run on route13's placement had predicted (``4_1_cts.odb``
d2f78ea7...). Its leaf step moved 41 register clock pins in all, among
them three of the four registers that route13 had on branches of the
ungated register tree; ``u_row_fetch.parity_event`` stays on its branch,
since no leaf of its tree lies within 30 um.

=====================================  ===============  ==================
figure                                 route14          route13
=====================================  ===============  ==================
hold buffers after the tree            6,535            6,539
buffers of the global route stage's    166              159
``repair_design``
hold buffers at global route           901              977
global route wire after the stage      649,244 um       649,420 um
global route overflow                  0                0
router markers after each pass         15,839, 2,007,   15,784, 1,757,
                                       1,064, 11, 0     1,179, 12, 2,
                                                        2, 0
detailed routing                       1 h 2 min        1 h 18 min
cells of the routed database (taps,    59,592,          59,665,
fill and macros aside), area           9,034.2 um2      9,040.1 um2
=====================================  ===============  ==================

Clock pin slew before the ECO round, read in a single-threaded OpenSTA
session on the routed database with the sign-off extraction at TT (scratch
script, not part of the flow): the worst register clock pin reads 47.8 ps
(``u_row_fetch.in_row_q[293]``), ``u_row_fetch.parity_event`` 35.5 ps
(route13: 34.2), and the reset synchronizer's second stage, route13's
failing pin, 11.0 ps on its new leaf (route13: 75.4).

ECO round
---------

The round's timing on the sign-off extraction before its repairs: setup
+28.1 ps, hold -0.3 ps, and 11 pins over the 320 ps slew limit at SS
(368.7 ps at most, then 322.4 ps and less). The slew step put in two
buffers, one on each net (``u_row_fetch.in_row_q[68]``, whose driver alone
was over, and ``net6079``, 10 of whose 13 loads were over), and
``repair_design`` one more; hold repair put in 186 buffers, and setup
repair, with its 15 ps margin, found nothing to do, since the worst path
already had 28.1 ps. 189 cells were new or resized. Every signal net was
routed again from the round's guides (1 h 22 min, markers 15,891, 1,687,
981, 20, 1, 1, 0), and every net was routed. The round's estimate after
routing read setup +49.9 ps and hold +4.8 ps.

Sign-off
--------

The full run of ``make signoff`` (``build/signoff/full``; excerpt in
runs/route14_signoff.txt)::

   SIGNOFF OPEN bdof_satd (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make release`` (``signoff run --release`` at 6 threads) gives SIGNOFF
FAIL with 27 passed and ``mutants`` the one failing check; its record
check finds all 18 recorded figures of release 1.1 (runs/signoff.csv of
commit d490e1c) within their tolerances. Once ``make signoff`` had written
route14's figures, ``signoff run --release`` ran again in the clone at 12
threads (``build/signoff/release_recorded``, 21:01 to 21:36): the same
verdict, 27 passed and ``mutants`` failing, with all 18 figures within
their tolerances of route14's own record. The command's ``sdc``,
``constrained`` and ``slack`` checks pass on the hand-off SDCs.

* ``clocks``: 16 of 16 items pass; clock pin slew 48.1 ps at TT (limit
  60), port-register skew 39.0 ps (limit 50).
* ``mutants``: 25 of 30 with the five survivors of signoff/pending, 17 of
  20 in control logic.
* Setup +32.8 ps at SS in func (``u_corr.row_close`` to
  ``u_corr.sgydi[16]``), +358.5 ps in shift; hold +8.7 ps at FF in both
  modes (``u_row_fetch.in_row_q[381]`` to the ``u_win_l1`` SRAM); no pin
  over the 320 ps slew limit; static IR drop 1.90% (13.3 mV); 78.6 mW on
  the workload (estimate; 32.2 mW in the SRAMs, 16.4 mW in the clock
  tree); cell area 9,048.1 um2 in 59,781 cells; 550,190 um of wire; no
  router marker, and the DRC deck and LVS pass. The two paths are in
  runs/route14_paths.txt.

Its ``--record`` wrote route14's figures into runs/signoff.csv, which main
takes as the figures of release 1.2.

Own checks
----------

Every project check passes, and ``make signoff`` ends with exit status 0:

=========================  ============================================================
check                      result
=========================  ============================================================
interface timing           PASS, 5,550 port checks within 41 ps
clock tree                 PASS, 6 of 6 corner and mode runs: 331.7 / 68.2 ps at SS,
                           263.0 / 54.8 ps at TT, 233.1 / 52.9 ps at FF (insertion /
                           skew, limits 350 and 80 ps; aim 75 ps of skew at SS, met
                           with 6.8 ps to spare)
final layout               PASS, 6 of 6: utilization at placement 54.74% (54 +- 1), SLVT
                           10.9% (6,532 of 59,781 cells), 816 pins, 3,339 sliced
                           registers at 0.000 um
abstract                   PASS, 4 of 4: outline, 818 pins, 1,736,904 shapes inside
                           the obstructions, port lists of LEF, netlist and models
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
layout picture             runs/route14_layout.png
=========================  ============================================================

At SS the latest sink is ``u_row_fetch.slot_tag_q[1][0]`` (331.7 ps) and
the earliest ``u_row_fetch.in_row_q[322]`` (263.6 ps); the six SRAM clock
pins lie at 282.2 to 298.3 ps, inside the register spread. ``cfg_clk``
reads 67.9 ps of insertion and 4.9 ps of skew at SS. The project's clock
tree check judges insertion delay and skew; the clock pin slew limit is
the sign-off command's, and the project's SDC sets no clock path
transition limit of its own.

Before and after
----------------

Against route5, the run that the closure work started from, and release
1.1:

=====================================  ==============  ==============  ==============
figure                                 route5          route11         route14
                                                       (release 1.1)   (release 1.2)
=====================================  ==============  ==============  ==============
sign-off verdict                       OPEN: rtl,      OPEN: mutants   OPEN: mutants
                                       mutants,
                                       electrical
setup at SS, func                      +9.2 ps         +20.6 ps        +32.8 ps
hold at FF                             +1.0 ps         +6.6 ps         +8.7 ps
insertion delay / skew at SS           344.4 / 76.5    327.6 / 77.5    331.7 / 68.2
                                       ps              ps              ps
hold buffers after the tree, at        8,400, 899,     7,449, 1,045,   6,535, 901,
global route, in the ECO round         27              106             186
cells, cell area                       61,388,         60,850,         59,781,
                                       9,252 um2       9,139 um2       9,048 um2
power, IR drop                         78.8 mW, 1.9%   78.8 mW, 1.9%   78.6 mW, 1.9%
=====================================  ==============  ==============  ==============

Not run or not met
------------------

* ``mutants`` stays at 25 of 30 (signoff/pending), so the release bars
  fail on that check and the block is not signed off.
* ``u_row_fetch.parity_event`` keeps its clock branch, whose wire stays on
  the signal layers; it reads 35.5 ps at TT before the ECO round, inside
  the limit.
* The clock tree was not measured on the routed database before the ECO
  round in this run.
