Run route13: clean build of main after route12, sign-off fails on one clock pin slew
====================================================================================

route13 is a clean clone of commit 8d2711c built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on (started 10:39), and ``make release NUM_CORES=6`` beside
it once the ECO round had written the final database. It is the first full
run of four flow changes made after route12: the ECO round's incremental
global route before any edit (commit c4dc62c), one slew buffer per net in
that round (``flow/scripts/eco_slew.tcl``, commit bc4da30), the delay chain
step of the tree stage (``flow/scripts/chain_trim.tcl``, commit 4222a28)
and the tree stage's shared clock procedures (commit 8d2711c, which writes
the same tree-stage database).

The run went through to the final database, sign-off and the release
build. Every sign-off check but two passes: ``mutants`` stays open at 25 of
30 as in every run, and ``clocks`` **fails** on one register clock pin,
the second stage of the core reset synchronizer, whose slew at TT is
75.4 ps against the 60 ps limit. The clock tree has the lowest skew of any
run so far (65.6 ps at SS, against 77.5 in release 1.1; insertion delay
333.4 ps against 327.6), and setup slack is thinner (+10.6 ps against
+20.6). route13 is therefore not a release; release 1.1 stays the last.

==========================================  =====================================
step                                        wall time
==========================================  =====================================
synthesis to placement                      14 min
tree stage                                  5 min
global route stage                          19 min
detailed routing                            1 h 18 min
final stage of the routed database,         12 min
sign-off extraction
ECO round, with its final stage and GDS     1 h 30 min (detailed routing 1 h 17 min)
views, sign-off, own checks                 1 h 6 min
``make signoff`` in all                     4 h 45 min
``make release`` (beside the above)         43 min
==========================================  =====================================

Scratch work shared the machine during and after the ECO round: single-threaded
timing sessions on the routed and final databases, a tree stage and a
global route stage at 4 threads on route13's placed database, and a copy of
the ECO round at 4 threads stopped after its repairs (Probes beside the
run, below).

Placement to the routed database
--------------------------------

The placed database is route12's (SHA-1 of ``3_place.odb`` eae73b3a...), and
the tree stage wrote the database that the delay chain step had written on
that placement at 4 threads (``4_1_cts.odb`` 0f52630a...): the step bypassed
one delay buffer ahead of the ungated register tree (``delaybuf_52_clk``,
17.7 ps), and the register skew at the estimate fell from 80.1 to 64.0 ps.

=====================================  ===============  ==================
figure                                 route13          route12
=====================================  ===============  ==================
hold buffers after the tree            6,539            6,437
buffers of the global route stage's    159              157
``repair_design``
hold buffers at global route           977              474
global route wire after the stage      649,420 um       647,476 um
global route overflow                  0                0
router markers after each pass         15,784, 1,757,   15,701, 1,852,
                                       1,179, 12, 2,    1,063, 13, 2,
                                       2, 0             2, 0
detailed routing                       1 h 18 min       1 h 15 min
cells of the routed database (taps,    59,665,          59,060,
fill and macros aside), area           9,040.1 um2      8,994.9 um2
=====================================  ===============  ==================

The clock tree, extracted before the ECO round
----------------------------------------------

``scripts/check_clock_tree.tcl`` at SS in func on the routed database and
the sign-off extraction::

   slow func clk: insertion 332.6 ps at u_row_fetch.slot_tag_q[0][5]$_DFFE_PP_/CLK, least 267.6 ps at u_grad_rows.collect_psum_q[0][103]$_DFF_P_/CLK, skew 65.0 ps over 10863 sinks, 6 of them SRAM pins (278.2 to 300.4 ps), 0 not reached
   PASS slow func: insertion 332.6 ps within 350 ps, skew 65.0 ps within 80 ps

Against route12's routed database (344.5 and 77.7 ps), the bypassed buffer
took 11.9 ps off the insertion delay and 12.7 ps off the skew, which now
meets the 75 ps aim with 10 ps to spare. The late end is still the ungated
register tree.

ECO round
---------

The round's timing on the sign-off extraction before its repairs: setup
+4.5 ps (``u_corr.row_close`` to ``u_corr.sgy2[12]``), hold -10.7 ps, and
two pins over the 320 ps slew limit at SS (339.2 and 337.7 ps). The slew
step put in two buffers, one on each net (``u_row_fetch.in_row_q[89]``,
whose driver alone was over, and ``_30428_``), and ``repair_design`` three
more; hold repair put in 211 buffers, and setup repair, which had no
margin, found nothing to do. 216 cells were new or resized. Every signal
net was routed again from the round's guides (1 h 17 min, markers 16,328,
1,552, 939, 22, 2, 2, 0), every net was routed, and the round finished:
the two fixes of route12's stop hold. Its estimate after routing read setup
+50.1 ps and hold +4.8 ps.

Sign-off
--------

The full run of ``make signoff`` (``build/signoff/full``; excerpt in
runs/route13_signoff.txt)::

   SIGNOFF FAIL bdof_satd (not signed off): 25 passed; failed: clocks; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make release`` (``signoff run --release`` at 6 threads) gives SIGNOFF
FAIL with 26 passed and ``mutants`` and ``clocks`` failing; its record
check finds all 18 recorded figures within their tolerances of
runs/signoff.csv. The command's ``sdc``, ``constrained`` and ``slack``
checks pass on the hand-off SDCs.

* ``clocks``: 14 of 16 items pass. ``slew/func/TT`` and ``slew/shift/TT``
  fail at ``u_core_reset.u_sync.stage_q[1]$_DFF_P_/CLK``, 75.4 ps against
  60 ps, one of 10,979 clock pins. Port-register skew is 39.4 ps at most
  (FF, limit 50).
* ``mutants``: 25 of 30 with the five survivors of signoff/pending.
* Setup +10.6 ps at SS in func (``u_corr.row_close`` to ``u_corr.sgy2[12]``),
  +359.2 ps in shift; hold +8.1 ps at FF (``u_row_fetch.in_row_q[157]`` to
  the ``u_win_l0`` SRAM); worst slew 289.5 ps at SS (limit 320); static IR
  drop 1.90% (VSS) and 1.70% (VDD); 78.7 mW on the workload (estimate);
  cell area 9,056.0 um2 in 59,881 cells; 550,202 um of wire; the DRC deck
  passes on 73 of the die's 364 windows.

Its ``--record`` wrote route13's figures into the clone's runs/signoff.csv;
that file is not taken into main, which keeps release 1.1's figures
(route10 and route11), since route13 is not a release.

The failing pin. The tree builder hung that register straight on
``clknet_3_7__leaf_clk_regs``, a level-3 net of the ungated register tree
whose other eight loads are ``BUFx16f`` leaf buffers, 30 um from its
driver at the far end of the net; at TT the pin reads 75.4 ps against
13.1 ps at the first stage of the same synchronizer, which sits on a leaf
3.6 um away. The whole net is slow: its eight leaf buffers read 68.6 to
92.0 ps at their inputs at TT, 21 to 30 ps after the driver. The global
router takes a clock net with a register clock pin for a leaf and routes it
on the signal layers, and its guides for this net lie on M2 to M4 only
(42.8, 37.6 and 6.3 um), where a net that drives only clock buffers goes
on M5 to M7. The global route estimate of the stage, with the clock wires
on M5, read 8.2 ps at the pin. Three more registers sit on level-3 nets of that tree
(``u_corr.row_close`` 45.7 ps, ``u_row_fetch.parity_event`` 34.2 ps and
``u_row_fetch.u_satd_delay.stage_q[2][14]`` 22.4 ps at TT). Route11 had two
such registers, both under the limit; route12's tree stage, on this
placement, had the same four. ``flow/scripts/clock_leaves.tcl`` now moves a
register on a branch to the nearest leaf within 30 um (Probes, below).

Own checks
----------

Every project check passes; ``make signoff`` ends with "a check failed"
because the sign-off command's full run failed ``clocks``:

=========================  ============================================================
check                      result
=========================  ============================================================
interface timing           PASS, 5,550 port checks within 41 ps
clock tree                 PASS, 6 of 6 corner and mode runs: 333.4 / 65.6 ps at SS,
                           273.2 / 61.1 ps at TT, 246.1 / 64.5 ps at FF (insertion /
                           skew, limits 350 and 80 ps; aim 75 ps of skew at SS, met)
final layout               PASS, 6 of 6: utilization at placement 54.74% (54 +- 1), SLVT
                           10.9% (6,527 of 59,881 cells), 816 pins, 3,339 sliced
                           registers at 0.000 um
abstract                   PASS, 4 of 4: outline, 818 pins, 1,739,521 shapes inside
                           the obstructions, port lists of LEF, netlist and models
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
layout picture             runs/route13_layout.png
=========================  ============================================================

The project's clock tree check judges insertion delay and skew; the clock
pin slew limit is the sign-off command's, and the project's SDC sets no
clock path transition limit of its own.

Probes beside the run
---------------------

*Registers on branches.* The tree stage at 4 threads on route13's placed
database with the changed ``clock_leaves.tcl``: three of the four
registers move to a leaf 5.0 to 6.7 um away (``u_corr.row_close``,
``u_row_fetch.u_satd_delay.stage_q[2][14]`` and the reset synchronizer's
second stage) and ``u_row_fetch.parity_event`` stays, since no leaf of its
tree lies within 30 um; the delay chain step bypasses the same buffer,
register skew at the estimate reads 63.0 ps (64.0 before), hold repair puts
in 6,535 buffers (6,539), and no setup endpoint fails (``4_1_cts.odb``
d2f78ea7...). The global route stage after it (4 threads): no setup
endpoint failing, 901 hold buffers (route13: 977), 649,244 um of wire and
no overflow. The three nets that lost their register now have guides on M5
and M6 (for example ``clknet_3_7__leaf_clk_regs``: 36.5 um on M5, 41.6 on
M6, and only pin stubs below), while ``clknet_3_6__leaf_clk_regs``, which
keeps ``u_row_fetch.parity_event``, stays on M2 to M5 as in route13.

*A setup margin in the ECO round.* A copy of route13's round (4 threads),
stopped after its repairs, with ``-setup_margin 15`` on its setup repair:
one threshold voltage swap and no new cell take the worst path from +4.5
to +21.3 ps on the extraction, and the next endpoint (``u_corr.sgy2[13]``)
reads +23.8 ps. The round now repairs setup to 15 ps (``scripts/eco.sh``);
that has not been through a full run.

Not run or not met
------------------

* ``clocks`` fails on one clock pin slew at TT (75.4 ps against 60 ps).
* ``mutants`` stays at 25 of 30 (signoff/pending).
* Setup at SS has 10.6 ps, against 20.6 ps in release 1.1, on the same path
  family (``u_corr.row_close`` to the ``sgy2`` sums).
* The branch register step and the ECO round's setup margin have been run
  only as far as stated above, not in a full run.
* ``u_row_fetch.parity_event`` keeps its branch, whose guides stay on the
  signal layers, since no leaf lies within 30 um of it.
