Run route7: clean rebuild, full-route ECO round, views and release
==================================================================

route7 is a clean clone built at the Makefile's 12 threads. ``make eco``
started at commit ee01f58 and took the flow from synthesis to the routed
database in 1 hour 58 minutes (detailed routing done at 19:45). Its stages
repeat route6's exactly: 48,375 cells from synthesis, 7,260 hold buffers
after the tree, and the router's markers after each pass (16,071, 1,913,
1,083, 25, 2, 2, 0) are route6's. The ECO round stopped at once (FLW-9241),
because a comment inside the continued command of ``scripts/eco.sh`` had cut
``ECO_SOURCE`` off it (fixed in 79801fe). The clone then moved to commit
79801fe, which changes no input of the flow's stages (the Makefile's flow
targets did nothing when asked again), and ``make signoff
SIGNOFF_ARGS=--record`` ran from the routed database on: the ECO round, the
views, the interface check, the full sign-off run with its checks of the
hand-off SDCs beside it, and the project's own checks. ``make release``
followed on the same build.

ECO round
---------

The round read sign-off's extraction of the routed database (setup +20.8
ps, hold +0.7 ps) and repaired hold to its 10 ps margin:

::

   [INFO RSZ-0046] Found 130 endpoints with hold violations.
   eco: 139 new or resized instances
   eco: 278 nets changed, 60616 signal nets to route again from their guides

The 139 new hold buffers moved 4.8 um at most when they were legalized, and
no scan output needed a buffer. Every signal net was then routed again from
its guide, with the clock nets' wires kept. The router took 80 minutes and
ended clean, with no stop at a pin:

::

   [INFO DRT-0199]   Number of violations = 16106.
   [INFO DRT-0199]   Number of violations = 1598.
   [INFO DRT-0199]   Number of violations = 810.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:41:55, elapsed time = 01:19:43, memory = 23439.74 (MB), peak = 27451.96 (MB)

That is 7 minutes more than the routed run's own detailed route (1:12:55),
and about as long as route6's incremental rounds took to reach their stop
(three passes of about 18 minutes and one of 3 minutes, each over the whole
block). The DRT-1231 stop did not come back.

Sign-off
--------

The full run (``build/signoff/full``, recorded in runs/signoff.csv) gives
SIGNOFF OPEN: 26 checks pass and ``mutants`` stays open at 25 of 30, with
the same five survivors as route6 (excerpt in runs/route7_signoff.txt). The
worst paths:

::

   slack max setup 0.028529  u_corr.sgxgy[14]$_DFF_P_/D  from u_corr.row_close$_SDFF_PN0_/QN   (func, SS)
   slack min hold  0.008234  u_grad_rows.g_dist[1].gdy_q[6]$_DFF_P_/D  from u_grad_rows.row_gdy_q[96]$_DFF_P_/QN   (func, FF)

Hold came out 8.2 ps, not the round's 10 ps, since the paths were routed
again after the repair; the flow's placement estimate had read 6.3 ps. The
correlation row-close path sets setup, as in route6 (there +20.8 ps to
``u_corr.sgydi[16]``). ``make release`` (``signoff run --release``, at 6
threads beside the full run) passes 27 checks and fails ``mutants``, since
the release bars allow no open item.

Views and interface timing
--------------------------

``make views`` wrote the GDS, abstract LEF, netlist, scan chain order, the
sign-off SPEF, both modes' SDCs and six timing models in about 6 minutes.
The hand-off SDCs count every budget from ``u_satd.line[0][19]`` (clk,
0.41 to 0.48 ps from the mean arrival over the three corners) and
``u_csr.csr_rdata[25]`` (cfg_clk, 0.13 to 0.15 ps), tightened by that much,
and the command's ``sdc``, ``constrained`` and ``slack`` checks
pass on them (``build/signoff/handoff_sdc``). ``make interface`` passed
5,550 port checks within the 41 ps tolerance (integration notes, Interface
timing), with the largest differences on input setup at SS (+33.5 ps at
``row_data[5]``, the models being nominal on their check arcs). The raw
resets have no arc in the models, and flat timing gives their bound 139.8 ps
(``rst_n``) and 381.9 ps (``cfg_rst_n``) of slack at SS.

Own checks
----------

=========================  ============================================================
check                      result
=========================  ============================================================
clock tree                 PASS, 6 corner and mode runs: 333.3 / 72.9 ps at SS, 272.0 /
                           70.2 ps at TT, 242.9 / 70.6 ps at FF (insertion / skew)
final layout               5 of 6: SLVT 10.7%, M7 and M9 top layers, 816 pins, 3,339
                           sliced registers at 0.000 um pass; utilization at placement
                           55.07% against 54 +- 1 fails (listed)
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
interface timing           PASS, 5,550 port checks within 41 ps
=========================  ============================================================

``make signoff`` therefore ends with "a check failed", on the final layout
check's utilization item alone. The layout picture
(runs/route7_layout.png) is the one ``make signoff`` draws from the final
database, and the worst setup and hold paths are in runs/route7_paths.txt.

Before and after
----------------

Route5 is the last run before the closure fixes, route6 is the same flow as
route7 up to the routed database (its figures before the round), and route7
is the final database.

=====================================  ==============  ==============  ==============
figure                                 route5          route6 routed   route7 final
=====================================  ==============  ==============  ==============
setup at SS (ps)                       +9.2            +20.8           +28.5
hold at FF (ps)                        +1.0            +0.7            +8.2
insertion delay, skew at SS (ps)       344.4, 76.5     333.7, 73.1     333.3, 72.9
insertion delay, skew at FF (ps)       247.7, 67.3     243.0, 70.6     242.9, 70.6
hold buffers after the tree            8,400           7,260           7,260
hold buffers at global route           899             717             717
cells new or resized in the ECO round  29              none run        139
placed cells at the end                61,388          60,242          60,381
cell area (um2)                        9,252           9,190           9,200
clock pin slew at TT (ps)              42.9            32.3            32.1
power on the workload (mW)             78.8            78.5            78.6
static IR drop                         1.89%           1.90%           1.90%
sign-off verdict                       OPEN, 3 open    OPEN, 1 open    OPEN, 1 open
=====================================  ==============  ==============  ==============

Not run or not met
------------------

* ``mutants`` (sign-off and the release bars): 25 of 30 against 26, listed.
* Utilization at placement: 55.07%, listed under ``check_final``.
* The interface check's 41 ps tolerance cannot tell the models of the
  database before the ECO round from the final ones; that comparison was not
  run as a failure case, and models of an older layout serve instead.
* The abstract LEF was not compared with the layout, and the flow's own
  ``make lvs`` was not run.
* The release run used 6 threads beside the full run; its results do not
  depend on the thread count.
