Run route9: clean build of main with the clock gate balance
===========================================================

route9 is a clean clone of commit 724a0eb built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, and ``make release NUM_CORES=6`` beside it once the ECO
round had written the final database. It is the first full run with the
tree stage's clock gate balance (``flow/scripts/gate_balance.tcl``) and a
15 ps guard on the SRAM clock pins (``HOLD_SRAM_GUARD_PS``), the fix for
route8's skew miss (run record of route8). Its placed database is
route8's bit for bit (SHA-1 of ``3_place.odb`` 25d4a236...), so the run
differs from route8 from the tree on.

=======================================  ==========================================
step                                     wall time
=======================================  ==========================================
synthesis to the routed database         1 h 50 min (detailed routing 55 min)
final stage, sign-off extraction         9 min
ECO round, with its final stage and GDS  1 h 20 min (detailed routing 1 h 11 min)
views, interface check, full sign-off,   1 h
own checks, picture
``make signoff`` in all                  4 h 19 min
``make release`` (beside the above)      43 min
=======================================  ==========================================

Tree stage
----------

The cause of route8's early end was read on route8's final database with
its extraction at SS, in scratch sessions that group the registers by the
net above their leaf and expand the clock paths. The 320 registers below
``u_grad_rows.u_write_gate`` sat at 238.3 to 246.1 ps, 20 ps below the
next group (lanes 6 and 7 at 258.2 to 261.2 ps). Their gate hung three buffers below the port
(``clkbuf_0_clk``, ``clkbuf_1_0__f_clk``, ``clkbuf_leaf_0_clk``) with no
delay buffer, while the path to the gate's clone, and the path to lane 6's
gate, the one other path read, passed two delay buffers (``delaybuf_17_clk``,
``delaybuf_18_clk``, 44 ps) before their leaf. On route8's tree-stage
database, with the placement estimate and the constraints' derates, the
same gate's earliest register lay 48.4 ps below the median register (the
new step's report in a dry run).

The clock gate balance read the median register clock pin at 327.0 ps
(late, SS, with the constraints' derates and the placement estimate) and
put one BUFx16f ahead of three gates; it left the input registers' gate,
whose registers span 54 ps, since its latest register would have come
within 12.5 ps of the block's latest::

   gate_balance: median register clock pin 327.0 ps, earliest 278.6, latest 363.0
   gate_balance: gatedelay_1 ahead of g_lane\[6\].u_lane.u_cg.u_icg, its registers 314.8 to 316.6 ps (earliest +17.7)
   gate_balance: gatedelay_2 ahead of g_lane\[7\].u_lane.u_cg.u_icg, its registers 316.5 to 318.0 ps (earliest +17.7)
   gate_balance: gatedelay_3 ahead of u_grad_rows.u_write_gate.u_icg, its registers 297.0 to 302.4 ps (earliest +18.6)
   gate_balance: u_row_fetch.u_in_gate.u_icg stays, its latest register 355.0 ps would come within 12.5 ps of the block's latest 363.0

With the earliest register now at 297.0 ps and the 15 ps guard, the SRAM
chains stop at 312.0 ps, and 3 delay buffers came out (route8: floor
274.1 ps, 11 removed). The SRAM clock pins are therefore later than in
route8, and hold repair after the tree put in 7,449 buffers (route8
6,597); global routing added 1,045 (route8 707), with no overflow. The
same check as the project's clock tree script, on the tree stage's
database with the placement estimate, reads 62.6 ps of register skew
(route8 80.4 ps) with the SRAM pins at 295.7 to 310.9 ps; this estimate is
not the judgement, since it had missed route8's late net.

Flow
----

Synthesis gave 48,375 cells, as before. The router's markers after each
pass::

   [INFO DRT-0199]   Number of violations = 15865.
   [INFO DRT-0199]   Number of violations = 1819.
   [INFO DRT-0199]   Number of violations = 1198.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:04:38, elapsed time = 00:55:10, memory = 22491.44 (MB), peak = 26187.21 (MB)

The project's clock tree script on the routed database with its sign-off
extraction (``build/signoff/extract``), before the ECO round, reads 325.9
ps and 76.5 ps at SS and 239.2 and 76.6 ps at FF. The write gate's buffer
added 11.0 ps after extraction, against 18.6 ps at the estimate.

ECO round
---------

The round's own timing with the extraction gave setup +4.6 ps and hold
-0.8 ps before repair, and one pin over its slew limit::

   eco before:
   worst slack max 4.6
   worst slack min -0.8
   clone_1_u_grad_rows.u_write_gate.u_icg/SE  320.00  411.25  -91.25 (VIOLATED)
   [INFO RSZ-0046] Found 100 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 100 new or resized instances
   eco: 200 nets changed, 61151 signal nets to route again from their guides

The round's ``repair_design`` works on an estimate, and on the routed
database it has none (``EST-0027``, wire load models), so it left that pin
as it was; sign-off then failed ``electrical`` on it (below). Every signal
net was routed again from its guide, the clock nets' wires kept (1 h 11
min, no marker at the end, no stop at a pin)::

   [INFO DRT-0199]   Number of violations = 15998.
   [INFO DRT-0199]   Number of violations = 949.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:06:57, elapsed time = 01:11:16, memory = 23194.66 (MB), peak = 27454.36 (MB)

Sign-off
--------

The full run (``build/signoff/full``, recorded in runs/signoff.csv) gives
SIGNOFF FAIL: 25 checks pass, ``mutants`` stays open at 25 of 30 with the
same five survivors, and ``electrical`` fails on one pin (excerpt in
runs/route9_signoff.txt)::

   fail slew/func/SS: 1 pins over; worst clone_1_u_grad_rows.u_write_gate.u_icg/SE 0.3915 ns (at most 0.32)
   figures: ... cell_area_um2=9138.5 wire_length_um=5.5873e+05 power_mw=78.768 period_ns=1 setup_slack_ns=0.023152 hold_slack_ns=0.00646 timed_endpoints=46655
   SIGNOFF FAIL bdof_satd (not signed off): 25 passed; failed: electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pin is the scan enable (``SE``) of the clone that the tree builder
made of ``u_grad_rows.u_write_gate``'s clock gate. The clone sits at (210,
35) um among its registers; its ``SE`` stays on the net of the original
gate's neighbourhood, whose driver (``load_slew7103``, BUFx6f) and 18
other loads lie at x of 45 to 82 um, 130 um away. A scratch session on
route9's and route8's final databases (same libraries and functional
constraints at SS) gives at that pin:

====================================  ==========  ==========
parasitics                            route8      route9
====================================  ==========  ==========
placement estimate                    221.3 ps    221.5 ps
extraction before the ECO round       236.0 ps    411.3 ps
extraction after the ECO round        248.4 ps    391.5 ps
====================================  ==========  ==========

The placement is the same in both runs and the estimate too, 69% of the
limit and so just inside global route's 30% margin; only the detailed
route of this net differs, and in route9 it came out 1.8 times the
estimate. The fix is in the ECO round, which has the extraction: every
input pin over its slew limit there gets a buffer halfway between its
net's driver and itself (commit 45129f4). On route9's routed database and
its sign-off extraction the step put one BUFx6f at (146.0, 45.6) um ahead
of that pin, with 55 ps at the pin and 122 ps at the buffer's input by the
placement estimate, and the round's hold repair ran on after it (106 hold
buffers, hold +10.0 ps); it has not been through a full run yet, and
signoff/pending lists the miss.

The worst paths (runs/route9_paths.txt):

=====  ======  =====  ==========  ===============================================================
mode   corner  check  slack (ps)  path
=====  ======  =====  ==========  ===============================================================
func   SS      setup  +23.2       ``u_corr.row_close`` to ``u_corr.sgx2[12]``
shift  SS      setup  +367.0      ``u_csr.hold_addr_q[1]`` to ``u_csr.scratch_q[26]``
func   FF      hold   +6.5        ``u_row_fetch.in_row_q[220]`` to the ``u_win_l0`` SRAM
shift  FF      hold   +6.5        the same path
=====  ======  =====  ==========  ===============================================================

The correlation row-close path sets setup again, 4.5 ps more than in
route8. Hold is now set at an SRAM write data input, whose clock is later
than in route8.

The other figures of the full run: clock pin slew 37.8 ps at TT (limit
60), port-register skew 37.3 ps at FF and 34.7 ps at SS (limit 50), mean
arrival 276.9 ps at SS, 217.8 at TT and 188.0 at FF; static IR drop 1.90%
(13.3 mV on VSS, 1.76% on VDD); power 78.8 mW on the workload (estimate);
the DRC deck passes on its 73 windows.

``make release`` (``signoff run --release`` at 6 threads) gives SIGNOFF
FAIL on the mutant count and the same slew pin::

   SIGNOFF FAIL bdof_satd (not signed off): 26 passed; failed: mutants, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Views and interface timing
--------------------------

``make views`` wrote the GDS, abstract LEF, netlist, scan chain order, the
sign-off SPEF, both modes' SDCs and six timing models, and the command's
``sdc``, ``constrained`` and ``slack`` checks pass on the hand-off SDCs
(``build/signoff/handoff_sdc``). ``make interface`` passed 5,550 port
checks within the 41 ps tolerance::

   check_interface: PASS (5550 port checks within 41.0 ps)

The largest model-minus-flat difference is +29.9 ps at SS (``row_data[5]``
setup, func), +24.7 ps at TT and +20.9 ps at FF (``cost_ready`` setup).

Own checks
----------

=========================  ============================================================
check                      result
=========================  ============================================================
clock tree                 PASS, 6 of 6 corner and mode runs: 326.8 / 76.6 ps at SS,
                           268.4 / 75.7 ps at TT, 240.1 / 76.9 ps at FF (insertion /
                           skew, limits 350 and 80 ps)
final layout               PASS, 6 of 6: utilization at placement 54.75% (54 +- 1), SLVT
                           10.7% (6,507 of 60,843 cells), 816 pins, 3,339 sliced
                           registers at 0.000 um
abstract                   PASS, 4 of 4
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
interface timing           PASS, 5,550 port checks within 41 ps
=========================  ============================================================

The clock tree check's own lines at SS::

   slow func clk: insertion 326.8 ps at u_row_fetch.g_dist[0].l0_c_q[6]$_DFF_P_/CLK, least 250.1 ps at u_grad_rows.write_gdy_q[1]$_DFF_P_/CLK, skew 76.6 ps over 10863 sinks, 6 of them SRAM pins (267.2 to 284.7 ps), 0 not reached
   PASS slow func: insertion 326.8 ps within 350 ps, skew 76.6 ps within 80 ps
   check_clock_tree: PASS, 6 corner and mode runs

The skew miss of route8 is fixed at its early end: the write gate's
registers moved from 238.3 to 250.1 ps and are still the earliest sinks,
and the SRAM pins from 234.6 to 267.2 ps and above. The late end is the
same row-fetch distribution net as in route8 (323.7 then, 326.8 ps now).
Skew is 1.6 ps over the aim of 75 ps at SS and 3.4 ps inside the limit;
insertion delay is 3.2 ps under the aim of 330 ps. Scratch sessions on
route8's and route9's extracted databases (registers grouped by the net
above their leaf) were used to read both ends; they are not flow stages.

Before and after
----------------

Route5 is the last run before the closure fixes, route7 (with release1,
the same database) the release, route8 main with the placement repair
change, and route9 main with the clock gate balance.

=====================================  ============  ============  ============  ============
figure                                 route5        route7        route8        route9
=====================================  ============  ============  ============  ============
utilization at placement               54.96%        55.07%        54.75%        54.75%
setup at SS (ps)                       +9.2          +28.5         +18.7         +23.2
hold at FF (ps)                        +1.0          +8.2          +7.1          +6.5
insertion delay, skew at SS (ps)       344.4, 76.5   333.3, 72.9   323.7, 89.1   326.8, 76.6
insertion delay, skew at FF (ps)       247.7, 67.3   242.9, 70.6   235.8, 80.4   240.1, 76.9
hold buffers after the tree            8,400         7,260         6,597         7,449
hold buffers at global route           899           717           707           1,045
cells new or resized in the ECO round  29            139           213           100
placed cells at the end                61,388        60,381        59,790        60,843
cell area (um2)                        9,252         9,200         9,060         9,139
clock pin slew at TT (ps)              42.9          32.1          33.7          37.8
power on the workload (mW)             78.8          78.6          78.5          78.8
static IR drop                         1.89%         1.90%         1.90%         1.90%
sign-off verdict                       OPEN, 3 open  OPEN, 1 open  OPEN, 1 open  FAIL, 1 open
=====================================  ============  ============  ============  ============

The later SRAM clock pins cost 1,190 more hold buffers than route8 after
the tree and at global route together (the ECO round then put in 113
fewer), and 78 um2 of cell area; that is the price of keeping the SRAM
pins inside the register spread after extraction. ``scripts/hold_classes.tcl``
on both tree-stage databases (fast corner, placement estimate) sorts the
buffers after the tree by the worst hold path through their loads:

====================  ======  ======
class                 route8  route9
====================  ======  ======
SRAM input            2,319   3,251
input port            3,186   3,118
scan hop              553     547
register to register  370     369
mixed                 169     164
total                 6,597   7,449
====================  ======  ======

Not run or not met
------------------

* ``electrical``: one scan enable pin at 391.5 ps against 320 ps at SS;
  the ECO round's slew step that addresses it has not been through a full
  run. Listed in signoff/pending.
* ``mutants`` (sign-off and the release bars): 25 of 30 against 26, listed.
* The ECO round routes every signal net again (71 minutes).
* The lock check is not applicable in the clean clone, which has no locked
  copy beside it. The working checkout compares it.
* The flow's own ``make lvs`` was not run, and the kit has no LVS deck.
