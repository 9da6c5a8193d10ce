Run route16: clean build of the register port change through sign-off
=====================================================================

route16 is a clean clone of commit edebf46 (the register port carries out
no access during a core reset; the ECO round repairs setup by resizing and
threshold swaps alone) built at the Makefile's 12 threads with an empty
build folder: ``make signoff SIGNOFF_ARGS=--record`` from synthesis on
(started 15:06), and ``make release NUM_CORES=6`` beside it once the ECO
round had written its final database. Its sign-off failed ``clocks`` on
port skew. Commit 9bd3d78 added a step to the ECO round that delays port
registers clocked early; the clone was brought to that commit, the ECO
round's result was deleted, and ``make signoff SIGNOFF_ARGS=--record`` ran
again from the same routed database (started 18:06): extraction, ECO
round, views, sign-off and the project's checks. Between edebf46 and
9bd3d78 only the ECO round's scripts and the records changed, so a clean
build of 9bd3d78 runs the same stages up to routing; those stages repeat
at a fixed thread count, and route16's placed and tree-stage databases
equal route15's bit for bit. A clean build of 9bd3d78 from synthesis was
not run.

The second sign-off gives SIGNOFF OPEN with 26 checks passing and
``mutants`` the one open check, as in releases 1.0 to 1.2; ``clocks``
passes with 36.3 ps of port skew at SS (limit 50). Every project check
passes. Setup reads +31.5 ps at SS and hold +4.2 ps at FF; the clock tree
348.9 ps of insertion delay and 63.6 ps of skew at SS. route16 is release
1.3 (commit 9bd3d78, tag ``v1.3``).

==========================================  =====================================
step                                        wall time
==========================================  =====================================
synthesis to placement                      5 min
tree stage                                  2 min
global route stage                          11 min
detailed routing                            30 min 44 s
final stage of the routed database,         about 9 min
sign-off extraction
first ECO round, with its final stage and   54 min (detailed routing 42 min)
GDS
views, sign-off, own checks (first)         37 min
``make release`` (beside the above)         ended before 17:58
second ECO round, with final stage and GDS  58 min (detailed routing 46 min)
views, sign-off, own checks (second)        34 min
``make release`` after the record           18 min (12 threads)
==========================================  =====================================

Placement to the routed database
--------------------------------

The placed and tree-stage databases are route15's (SHA-1 of
``3_place.odb`` 39751a99..., ``4_1_cts.odb`` 1e24890a...), and detailed
routing gave route15's marker counts after each pass (15,858, 1,976,
1,199, 17, 2, 2, 0). The tree stage's leaf step moved 34 register clock
pins and left two further than 30 um from a leaf of their own root:
``u_row_fetch.in_row_q[676]`` (48.0 um from its leaf's median, no other
leaf within 30 um) and ``u_row_fetch.in_row_q[671]``, which the tree
builder had hung on the level-3 branch ``clknet_3_1__leaf_u_row_fetch.in_gclk``
and which had no leaf of that gate within 30 um either.

First ECO round and sign-off
----------------------------

The round read setup -14.0 ps at SS and hold -3.1 ps at FF before its
repairs on the sign-off extraction (the cause of the setup miss is in the
run record of route15), put in 305 hold buffers, resized 17 cells (+26.2
ps on its estimate) and routed every signal net again (markers 16,108,
1,582, 1,049, 25, 2, 2, 0).

The full sign-off run::

   SIGNOFF FAIL bdof_satd (not signed off): 25 passed; failed: clocks; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed on port skew alone::

   fail port_skew/func/SS/clk: 0.065511 ns (at most 0.05), u_row_fetch.in_row_q[671]$_DFF_P_/CLK at 0.2486, mean 0.3141; 1 of 733 port registers over
   fail port_skew/func/TT/clk: 0.052271 ns (at most 0.05), u_row_fetch.in_row_q[671]$_DFF_P_/CLK at 0.1953, mean 0.2476; 1 of 733 port registers over

and the project's clock tree check failed on skew at SS and TT (92.8 and
80.7 ps against 80), with that register as the earliest sink at every
corner (255.2 ps at SS, against 348.0 ps at the latest). Setup read +25.7
ps and hold +2.7 ps at FF; every other check of the command and the
project passed (interface 5,550 port checks within 41 ps, final layout 6
of 6, abstract 4 of 4, both four-state runs, scan shift on 8 chains).
``make release`` beside it gave SIGNOFF FAIL with 26 passed, ``mutants``
and ``clocks`` failing.

The register sits on a branch: its clock pin shares the branch net with
three leaf buffers, one buffer level above its neighbours
``in_row_q[664]`` to ``in_row_q[672]``, which themselves arrived 39 to 47
ps before the mean (late arrivals at SS on the extraction before the
round). Commit 9bd3d78 gives the ECO round a step ahead of its repairs
(``flow/scripts/eco_port_skew.tcl``): every register on a port path more
than 40 ps before its clock's mean gets BUFx2 cells in series ahead of its
clock pin until it lies within 15 ps of the mean, and a clock net whose
pins changed is routed again with the signal nets.

Second ECO round
----------------

From the same extraction the round read the same -14.0 ps setup and
-3.1 ps hold. The new step found 808 registers on port paths (of both
clocks) and five of them more than 40 ps before the mean of ``clk``
(late arrivals at SS, mean 339.6 ps)::

   eco: port register u_row_fetch.in_row_q\[667\]$_DFF_P_ from 46.0 to 11.9 ps before the mean of clk, 2 buffers
   eco: port register u_row_fetch.in_row_q\[668\]$_DFF_P_ from 47.3 to 12.0 ps before the mean of clk, 2 buffers
   eco: port register u_row_fetch.in_row_q\[669\]$_DFF_P_ from 46.2 to 12.2 ps before the mean of clk, 2 buffers
   eco: port register u_row_fetch.in_row_q\[671\]$_DFF_P_ from 70.8 to -0.3 ps before the mean of clk, 4 buffers
   eco: port register u_row_fetch.in_row_q\[672\]$_DFF_P_ from 47.0 to 12.5 ps before the mean of clk, 2 buffers
   eco: 808 port registers, 5 delayed by 12 clock buffers

Hold repair then put in 363 buffers against the first round's 305: both
found 322 endpoints under their margin, and the second had one buffer more
by its tenth iteration; where the other 57 went was not traced. Setup repair again
resized 17 cells, and 392 instances were new or resized. 60,001 signal
nets and the two clock nets whose pins had changed (the branch and one
leaf of ``u_row_fetch.in_gclk``) were routed again (markers 16,365, 1,648,
1,069, 36, 4, 4, 0).

Sign-off
--------

The full run of ``make signoff`` (``build/signoff/full``; excerpt in
runs/route16_signoff.txt)::

   SIGNOFF OPEN bdof_satd (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make release`` after the record (``signoff run --release`` at 12
threads) gives SIGNOFF FAIL with 27 passed and ``mutants`` the one failing
check; its record check finds all 18 recorded figures within their
tolerances of route16's own record. The command's ``sdc``, ``constrained`` and ``slack`` checks pass
on the hand-off SDCs (hold there +2.2 ps).

* ``clocks``: 16 of 16 items pass; port skew 36.3 ps at SS, 28.2 ps at TT
  and 29.6 ps at FF (limit 50; earliest port register
  ``u_row_fetch.in_row_q[670]`` at SS and TT), clock pin slew 23.8 ps at
  TT (limit 60).
* ``mutants``: 25 of 30 with the five survivors of signoff/pending, 17 of
  20 in control logic.
* Setup +31.5 ps at SS in func (``u_corr.out_column[0]`` to
  ``u_corr.sgydi[16]``), +419.8 ps in shift; hold +4.2 ps at FF in func
  (``row_data[671]`` to ``u_row_fetch.in_row_q[671]``, the register that
  the new step delayed by four buffers) and +4.3 ps in shift; no pin over
  the 320 ps slew limit; static IR drop 1.89% (13.3 mV); 78.4 mW on the
  workload (estimate; 32.2 mW in the SRAMs, 16.5 mW in the clock tree);
  cell area 9,041.2 um2 in 59,873 cells; 549,738 um of wire; no router
  marker, and the DRC deck and LVS pass. The two paths are in
  runs/route16_paths.txt.

Its ``--record`` wrote route16's figures into runs/signoff.csv, which main
takes as the figures of release 1.3.

Own checks
----------

Every project check passes, and ``make signoff`` ends with exit status 0:

=========================  ============================================================
check                      result
=========================  ============================================================
interface timing           PASS, 5,550 port checks within 41 ps
clock tree                 PASS, 6 of 6 corner and mode runs: 348.9 / 63.6 ps at SS,
                           280.8 / 55.7 ps at TT, 252.9 / 57.9 ps at FF (insertion /
                           skew, limits 350 and 80 ps; aim 75 ps of skew at SS, met
                           with 11.4 ps to spare)
final layout               PASS, 6 of 6: utilization at placement 54.63% (54 +- 1), SLVT
                           9.0% (5,393 of 59,873 cells), 816 pins, 3,339 sliced
                           registers at 0.000 um
abstract                   PASS, 4 of 4: outline, 818 pins, 1,738,097 shapes inside
                           the obstructions, port lists of LEF, netlist and models
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
layout picture             runs/route16_layout.png
=========================  ============================================================

At SS the latest sink is ``g_lane[2].u_lane.psum[11]`` (348.9 ps), as in
the first sign-off (348.0 ps), and the earliest
``u_row_fetch.in_row_q[670]`` (285.3 ps); the six SRAM clock pins lie at
287.5 to 317.6 ps. ``cfg_clk`` reads 68.1 ps of insertion and 3.7 ps of
skew at SS.

Not run or not met
------------------

* ``mutants`` stays at 25 of 30 (signoff/pending), so the release bars
  fail on that check and the block is not signed off.
* The tree stage still leaves port registers on branches and far from
  their leaf; the ECO round's delay step corrects their arrival after
  routing, not their place in the tree.
* The insertion delay at SS is 348.9 ps, 1.1 ps inside the 350 ps limit
  and 18.9 ps over the 330 ps aim; the late end, ``g_lane[2].u_lane.psum[11]``,
  came from the tree stage of this placement (348.0 ps before the new
  step) and was not traced in this run.
* Hold at FF is +4.2 ps (+2.2 ps on the hand-off SDCs), on the register
  that the step delayed most: the round's hold repair works to 10 ps, but
  it timed the new clock nets without parasitics. Flat timing at the top
  can read a block's hold a few ps worse than the block alone, so the
  margin is thin.
* Setup before the round was -14.0 ps, from placement's buffering of
  ``u_corr.row_close`` (run record of route15); the round's resizing
  closed it.
