Run route8: clean build of main with the placement repair change
================================================================

route8 is a clean clone of commit d7e0333 built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, and ``make release NUM_CORES=6`` beside it once the ECO
round had written the final database. It is the first full run that
carries the placement repair without buffers above x8 (run place2) through
routing, the ECO round and sign-off. Its placed database is place2's bit
for bit (SHA-1 of ``3_place.odb`` 25d4a236...), as the clean CI run of
2d15499 had been, so the run from there on is new.

=======================================  ==========================================
step                                     wall time
=======================================  ==========================================
synthesis to the routed database         1 h 54 min (detailed routing 1 h 5 min)
final stage, sign-off extraction         14 min
ECO round, with its final stage and GDS  1 h 35 min (detailed routing 1 h 21 min)
views, interface check, full sign-off,   1 h 6 min
own checks, picture
``make signoff`` in all                  4 h 50 min
``make release`` (beside the above)      45 min
=======================================  ==========================================

Flow
----

Synthesis gave 48,375 cells, as before. The tree step put in 6,597 hold
buffers (route7 7,260) and global routing 707 more (route7 717), with no
overflow and no failing setup endpoint after repair. The router's markers
after each pass::

   [INFO DRT-0199]   Number of violations = 15390.
   [INFO DRT-0199]   Number of violations = 1713.
   [INFO DRT-0199]   Number of violations = 914.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:37:23, elapsed time = 01:04:42, memory = 22126.02 (MB), peak = 26551.99 (MB)

ECO round
---------

The round read sign-off's extraction of the routed database. Its own
timing with that extraction and the flow's constraints at both corners
gave setup +12.6 ps and hold -5.3 ps before repair (route7's routed
database: +20.8 and +0.7 in sign-off), and it repaired hold to its 10 ps
margin::

   eco before:
   worst slack max 12.6
   worst slack min -5.3
   [INFO RSZ-0046] Found 197 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 213 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 213 new or resized instances
   eco: 424 nets changed, 59885 signal nets to route again from their guides

The 213 cells moved 7.8 um at most when legalized, and no scan output
needed a buffer. Every signal net was routed again from its guide, the
clock nets' wires kept (81 minutes, no marker, no stop at a pin, no
antenna violation)::

   [INFO DRT-0199]   Number of violations = 15632.
   [INFO DRT-0199]   Number of violations = 1478.
   [INFO DRT-0267] cpu time = 14:54:24, elapsed time = 01:21:27, memory = 23491.97 (MB), peak = 27396.18 (MB)

The worst hold endpoint before the round was the input register
``u_row_fetch.in_row_q[683]`` (-5.3 ps).

Sign-off
--------

The full run (``build/signoff/full``, recorded in runs/signoff.csv) gives
SIGNOFF OPEN: 26 checks pass and ``mutants`` stays open at 25 of 30, with
the same five survivors as route7 (excerpt in runs/route8_signoff.txt)::

   figures: ... cell_area_um2=9060.4 wire_length_um=5.5891e+05 power_mw=78.519 period_ns=1 setup_slack_ns=0.018662 hold_slack_ns=0.007085 timed_endpoints=46655
   SIGNOFF OPEN bdof_satd (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst paths (runs/route8_paths.txt):

=====  ======  =====  ==========  ===============================================================
mode   corner  check  slack (ps)  path
=====  ======  =====  ==========  ===============================================================
func   SS      setup  +18.7       ``u_corr.row_close`` to ``u_corr.sgydi[16]``
shift  SS      setup  +368.2      ``u_csr.hold_addr_q[1]`` to ``u_csr.scratch_q[29]``
func   FF      hold   +7.1        ``g_lane[7].u_lane.abs_h[5]`` to ``u_corr.cur_abs_h[7][5]``
shift  FF      hold   +7.1        the same path
=====  ======  =====  ==========  ===============================================================

The correlation row-close path sets setup again, 9.8 ps closer than in
route7 (+28.5 ps to ``u_corr.sgxgy[14]``). Hold came out 7.1 ps, not the
round's 10 ps, since the paths were routed again after the repair.

The other figures of the full run: clock pin slew 33.7 ps at TT (limit
60), port-register skew 34.9 ps at SS (limit 50), mean arrival 276.0 ps at
SS, 216.8 at TT and 186.8 at FF; static IR drop 1.90% (13.3 mV on VSS,
1.75% on VDD); power 78.5 mW on the workload (estimate); 0 of 61,828
signal nets open, no short; the DRC deck passes on its 73 windows.

``make release`` (``signoff run --release`` at 6 threads) gives
SIGNOFF FAIL, since the release bars allow no open item::

   SIGNOFF FAIL bdof_satd (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Views and interface timing
--------------------------

``make views`` wrote the GDS, abstract LEF, netlist, scan chain order, the
sign-off SPEF, both modes' SDCs and six timing models. The hand-off SDCs
count every ``clk`` budget from ``u_corr.cur_gxgy[1][3]`` (-0.09 to +0.24
ps from the mean arrival over the three corners) and every ``cfg_clk``
budget from ``u_csr.hold_wdata_q[23]`` (-0.14 to -0.10 ps), tightened by
that much. The command's ``sdc``, ``constrained`` and ``slack`` checks
pass on them (``build/signoff/handoff_sdc``). ``make interface`` passed
5,550 port checks within the 41 ps tolerance::

   check_interface: PASS (5550 port checks within 41.0 ps)

The largest model-minus-flat difference per mode and corner is +28.0 ps at
SS (``row_valid`` hold), +23.1 ps at TT and +19.6 ps at FF (``cost_ready``
setup), the same in both modes (integration notes, Interface timing). The
raw resets' bound has 154.3 ps of slack at SS on ``rst_n`` and 381.4 ps on
``cfg_rst_n``.

Own checks
----------

=========================  ============================================================
check                      result
=========================  ============================================================
clock tree                 FAIL, 6 of 6 corner and mode runs miss the skew limit: 323.7 /
                           89.1 ps at SS, 264.6 / 81.1 ps at TT, 235.8 / 80.4 ps at FF
                           (insertion / skew, limits 350 and 80 ps)
final layout               PASS, 6 of 6: utilization at placement 54.75% (54 +- 1), SLVT
                           10.9% (6,502 of 59,790 cells), M7 and M9 top layers, 816
                           pins, 3,339 sliced registers at 0.000 um
abstract                   PASS, 4 of 4: outline, 818 pins, 1,741,686 shapes on M1 to
                           M7 inside obstructions and pins, ports of LEF, netlist and
                           six models
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
interface timing           PASS, 5,550 port checks within 41 ps
=========================  ============================================================

The clock tree check's own lines at SS::

   slow func clk: insertion 323.7 ps at u_row_fetch.g_dist[0].l0_c_q[4]$_DFF_P_/CLK, least 234.6 ps at u_row_fetch.u_win_l1.u_ram/clk, skew 89.1 ps over 10863 sinks, 6 of them SRAM pins (234.6 to 267.6 ps), 0 not reached
   FAIL slow func: skew 89.1 ps over 80 ps
   check_clock_tree: FAIL, 6 of 6 corner and mode runs

This is a new miss; route7 passed at 72.9 ps. A scratch session on the
final database and the sign-off extraction at SS (same libraries and
constraints as the check) gives 85.4 ps over the registers alone (238.3 to
323.7 ps), so the SRAM pins are not the whole of it. The routed database before the
ECO round, with its own sign-off extraction, reads the same (86.0 ps over
the registers, 236.5 to 322.5 ps, SRAM pins from 234.0 ps), so the round,
which keeps the clock wires, is not the cause. The late end is the
row-fetch distribution registers below ``u_row_fetch.u_dist_gate``. Their
leaf ``clkbuf_leaf_9_u_row_fetch.dist_gclk`` sits 5 um from its ten sinks,
but the level-2 net in front of it,
``clknet_2_1__leaf_u_row_fetch.dist_gclk``, runs from its driver at (110,
79) um to ten leaf buffers strung from (89, 70) to (71, 115) um, mostly
along the column of distribution registers at x of about 70 um. The
row-fetch registers form a U around the two window macros (blue in the
layout picture, runs/route8_layout.png); the branch buffer sits at the
bottom of the U, south of ``win_l0``'s east half, and its leaves climb the
west arm beside the macro. At SS the
last leaf's input sees 43.2 ps of wire delay and 138 ps of slew, and the
leaf buffer then takes 30.5 ps::

   11   40.3664   25.5327   23.1737 1226.1107 ^ clkbuf_2_1__f_u_row_fetch.dist_gclk/Y (BUFx16f_ASAP7_75t_SL)
                 138.0109   43.1578 1269.2684 ^ clkbuf_leaf_9_u_row_fetch.dist_gclk/A (BUFx16f_ASAP7_75t_SL)
   10    6.8743   19.9426   30.5079 1299.7764 ^ clkbuf_leaf_9_u_row_fetch.dist_gclk/Y (BUFx16f_ASAP7_75t_SL)

The early end is the gradient rows' write registers behind
``u_grad_rows.u_write_gate`` (238.3 ps, route7's earliest register too, at
260.4 ps there), and the SRAM clock pin of ``u_row_fetch.u_win_l1`` at
234.6 ps. The clock-tree stage had moved that pin from 326.2 to 291.5 ps by
its placement estimate (floor 274.1 ps), and the same check on the tree
stage's saved database estimates it at 277.7 ps; extraction puts it 43 to
57 ps lower, where route7's six SRAM pins came out about 30 ps below their
estimates at the move (306.7 to 324.0 ps estimated, 275.7 to 288.2 ps
extracted).

On the tree stage's database, with clock wires estimated on M5 as the flow
does, the check's measure reads 80.4 ps over the registers (265.3 to 345.7
ps), with the latest sink elsewhere (``g_correct[5].u_correct.sample[5]``)
and the six SRAM pins at 275.5 to 294.9 ps. The global-route database reads
the same, since the check estimates from placement there too. The estimate
therefore did not show this net, and a fix has to be judged on global-route
or extracted parasitics. The fix belongs to the tree stage and needs a run
from the tree on: a level-2 net whose loads spread over more than a leaf's
span is split or its driver moved to their centre, and the SRAM floor is
judged with a guard for the gap between estimate and extraction. Neither
has been tried yet.

Scratch probe of a fix
~~~~~~~~~~~~~~~~~~~~~~

A scratch OpenROAD session (probe1, not a flow stage; its script is not in
the repository) read route8's tree
stage database at SS with the functional constraints, routed it globally
with the platform's layer settings (clock on M5 to M7) and timed it with
global-route parasitics, once as built and once with the branch buffer
``clkbuf_2_1__f_u_row_fetch.dist_gclk`` moved to the median of its loads,
from (109.1, 79.1) to (72.6, 87.2) um, and legalized:

=============================================  ===============  ===============
figure at SS, global-route parasitics          as built         buffer moved
=============================================  ===============  ===============
``u_row_fetch.g_dist[0].l0_c_q[4]`` clock pin  337.3 ps         322.4 ps
slew at the input of leaf 9                    110.0 ps         51.5 ps
the 512 distribution registers (ps)            312.5 to 337.5   313.4 to 332.7
register and SRAM clock pins (ps)              271.4 to 371.5   273.9 to 371.1
=============================================  ===============  ===============

The move takes about 15 ps off the late end of this subtree. The probe's
estimate puts the block's latest sinks elsewhere (``u_csr`` counters at
371 ps) and reads 100.1 ps of skew on the tree as built, where extraction
of the routed layout gives 89.1 ps, so it ranks sinks differently from
extraction and does not judge the whole tree. The move was not carried
into the flow.

Before and after
----------------

Route5 is the last run before the closure fixes, route7 (with release1,
the same database) the release, and route8 main with the placement repair
change.

=====================================  ==============  ==============  ==============
figure                                 route5          route7          route8
=====================================  ==============  ==============  ==============
utilization at placement               54.96%          55.07%          54.75%
setup at SS (ps)                       +9.2            +28.5           +18.7
hold at FF (ps)                        +1.0            +8.2            +7.1
insertion delay, skew at SS (ps)       344.4, 76.5     333.3, 72.9     323.7, 89.1
insertion delay, skew at FF (ps)       247.7, 67.3     242.9, 70.6     235.8, 80.4
hold buffers after the tree            8,400           7,260           6,597
hold buffers at global route           899             717             707
cells new or resized in the ECO round  29              139             213
placed cells at the end                61,388          60,381          59,790
cell area (um2)                        9,252           9,200           9,060
clock pin slew at TT (ps)              42.9            32.1            33.7
power on the workload (mW)             78.8            78.6            78.5
static IR drop                         1.89%           1.90%           1.90%
sign-off verdict                       OPEN, 3 open    OPEN, 1 open    OPEN, 1 open
=====================================  ==============  ==============  ==============

The change removed 594 BUFx16f from the ``scan_en`` tree, which took 0.3
points off utilization at placement and 663 hold buffers off the tree step;
the final cell area is 140 um2 smaller. Setup at SS is 9.8 ps thinner than
route7's on the same correlation path, and hold 1.1 ps thinner, both with
margin.

Not run or not met
------------------

* ``mutants`` (sign-off and the release bars): 25 of 30 against 26, listed.
* The ECO round routes every signal net again (81 minutes), as in route7.
* The lock check is not applicable in the clean clone, which has no locked
  copy beside it. The working checkout compares it.
* The flow's own ``make lvs`` was not run, and the kit has no LVS deck.
