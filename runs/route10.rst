Run route10: clean build of main with the ECO round's slew step
===============================================================

route10 is a clean clone of commit 9bc12ca built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, and ``make release NUM_CORES=6`` beside it once the ECO
round had written the final database. It is the first full run with the
ECO round's slew step (commit 45129f4), the fix for route9's ``electrical``
miss (run record of route9). Up to the ECO round its flow inputs are
route9's: the placed and tree-stage databases are route9's bit for bit
(SHA-1 of ``3_place.odb`` 25d4a236..., of ``4_cts.odb`` 18274a61...), the
global route stage's log equals route9's but for run times, and the
detailed router left the same markers after every pass (15,865, 1,819,
1,198, 21, 0), though the two routed databases' checksums differ.

=======================================  ==========================================
step                                     wall time
=======================================  ==========================================
synthesis to the routed database         1 h 58 min (detailed routing 61 min)
final stage, sign-off extraction         11 min
ECO round, with its final stage and GDS  1 h 29 min (detailed routing 1 h 15 min)
views, interface check, full sign-off,   1 h 5 min
own checks, picture
``make signoff`` in all                  4 h 42 min
``make release`` (beside the above)      46 min
=======================================  ==========================================

Two probes at 3 threads ran beside the run (Probes beside the run, below),
the first from synthesis into the first 10 minutes of detailed routing and
the second for 6 minutes during it, so the stage times are not exactly
comparable with route9's.

ECO round
---------

The round's own timing with the extraction gave the same start as
route9's, and its slew step buffered the one pin over its limit::

   eco before:
   worst slack max 4.6
   worst slack min -0.8
   clone_1_u_grad_rows.u_write_gate.u_icg/SE  320.00  411.25  -91.25 (VIOLATED)
   eco: clone_1_u_grad_rows.u_write_gate.u_icg/SE over its slew limit, 1 of the net's loads go to a buffer at (146.0, 45.6) um
   eco: 1 buffers for pins over their slew limit
   [INFO RSZ-0046] Found 100 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   eco: 107 new or resized instances
   eco: 209 nets changed, 61251 signal nets to route again from their guides

Every signal net was routed again from its guide, the clock nets' wires
kept (1 h 15 min, no marker at the end, no stop at a pin)::

   [INFO DRT-0199]   Number of violations = 16157.
   [INFO DRT-0199]   Number of violations = 1572.
   [INFO DRT-0199]   Number of violations = 906.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:45:04, elapsed time = 01:15:14, memory = 22961.11 (MB), peak = 27220.56 (MB)

The round's estimate after routing read setup +36.3 ps and hold +7.1 ps,
with no pin over its slew limit. A scratch session on the final database
with the sign-off extraction at SS (functional constraints) reads 57.7 to
58.3 ps at the gate clone's ``SE``, now driven by ``eco_slew_1``
(BUFx6f_ASAP7_75t_L), against 391.5 ps in route9.

Sign-off
--------

The full run of ``make signoff`` (``build/signoff/full``) gives SIGNOFF
FAIL, and the only failing item is the pending row of route9's slew miss,
which the command asks to remove since nothing fails under it; every slew
and capacitance item passes, with 263 ps at SS as the worst slew
(``u_satd.u_cg.u_icg/ENA``). ``mutants`` stays open at 25 of 30 with the
same five survivors::

   fail pending/slew/*: nothing fails under the pending row bdof_satd:electrical:slew/*: remove the row
   SIGNOFF FAIL bdof_satd (not signed off): 25 passed; failed: electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Commit c728b1d removes the row and changes nothing else. The same final
database judged from the working checkout at that commit, with its locked
limits compared (``signoff run signoff/bdof_satd.toml --record -D
flow=...`` on route10's work folder, 4 threads, recorded in
runs/signoff.csv) gives SIGNOFF OPEN (excerpt in runs/route10_signoff.txt)::

   SIGNOFF OPEN bdof_satd (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make release`` (``signoff run --release`` at 6 threads, with the old
row) gives SIGNOFF FAIL on the mutant count and the stale row::

   SIGNOFF FAIL bdof_satd (not signed off): 26 passed; failed: mutants, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst paths (runs/route10_paths.txt) are route9's:

=====  ======  =====  ==========  ===============================================================
mode   corner  check  slack (ps)  path
=====  ======  =====  ==========  ===============================================================
func   SS      setup  +20.6       ``u_corr.row_close`` to ``u_corr.sgx2[12]``
shift  SS      setup  +365.5      ``u_csr.hold_addr_q[1]`` to ``u_csr.scratch_q[26]``
func   FF      hold   +6.6        ``u_row_fetch.in_row_q[220]`` to the ``u_win_l0`` SRAM
shift  FF      hold   +6.6        the same path
=====  ======  =====  ==========  ===============================================================

The other figures of the full run: clock pin slew 38.1 ps at TT (limit
60), port-register skew 38.3 ps (limit 50), mean arrival 276.8 ps at SS,
217.7 at TT and 187.9 at FF; static IR drop 1.90% (13.3 mV on VSS, 1.76%
on VDD); power 78.8 mW on the workload (estimate); the DRC deck passes
(258 rules).

Views and interface timing
--------------------------

``make views`` wrote the GDS, abstract LEF, netlist, scan chain order, the
sign-off SPEF, both modes' SDCs and six timing models, each model in an
OpenROAD session of its own. ``make interface`` passed 5,550 port checks
within the 41 ps tolerance::

   check_interface: PASS (5550 port checks within 41.0 ps)

The largest model-minus-flat difference is +29.9 ps at SS (``row_data[5]``
setup, func), +24.5 ps at TT and +20.8 ps at FF (``cost_ready`` setup). The
command's ``sdc``, ``constrained`` and ``slack`` checks pass on the hand-off
SDCs (``build/signoff/handoff_sdc``).

Own checks
----------

=========================  ============================================================
check                      result
=========================  ============================================================
clock tree                 PASS, 6 of 6 corner and mode runs: 327.6 / 77.5 ps at SS,
                           269.1 / 76.4 ps at TT, 240.7 / 77.5 ps at FF (insertion /
                           skew, limits 350 and 80 ps)
final layout               PASS, 6 of 6: utilization at placement 54.75% (54 +- 1), SLVT
                           10.7% (6,507 of 60,850 cells), 816 pins, 3,339 sliced
                           registers at 0.000 um
abstract                   PASS, 4 of 4
four-state, synthesized    PASS
four-state, final          PASS
scan shift                 PASS, 8 chains
interface timing           PASS, 5,550 port checks within 41 ps
=========================  ============================================================

The clock tree check's own lines at SS::

   slow func clk: insertion 327.6 ps at u_row_fetch.g_dist[0].l0_c_q[6]$_DFF_P_/CLK, least 250.1 ps at u_grad_rows.write_gdy_q[1]$_DFF_P_/CLK, skew 77.5 ps over 10863 sinks, 6 of them SRAM pins (267.1 to 284.7 ps), 0 not reached
   PASS slow func: insertion 327.6 ps within 350 ps, skew 77.5 ps within 80 ps
   check_clock_tree: PASS, 6 corner and mode runs

Both ends sit where route9's did; the late end is 0.8 ps later than in
route9 and skew 0.9 ps larger at SS, 2.5 ps over the aim of 75 ps and 2.5
ps inside the limit. The clock nets keep their wires through the ECO
round, so the change comes from the signal wires around them, which the
round routed again.

Before and after
----------------

=====================================  ============  ============  ============  ============
figure                                 route5        route7        route9        route10
=====================================  ============  ============  ============  ============
utilization at placement               54.96%        55.07%        54.75%        54.75%
setup at SS (ps)                       +9.2          +28.5         +23.2         +20.6
hold at FF (ps)                        +1.0          +8.2          +6.5          +6.6
insertion delay, skew at SS (ps)       344.4, 76.5   333.3, 72.9   326.8, 76.6   327.6, 77.5
insertion delay, skew at FF (ps)       247.7, 67.3   242.9, 70.6   240.1, 76.9   240.7, 77.5
hold buffers after the tree            8,400         7,260         7,449         7,449
hold buffers at global route           899           717           1,045         1,045
cells new or resized in the ECO round  29            139           100           107
placed cells at the end                61,388        60,381        60,843        60,850
cell area (um2)                        9,252         9,200         9,139         9,139
worst slew at SS (ps, limit 320)       not recorded  not recorded  391.5         263.0
clock pin slew at TT (ps)              42.9          32.1          37.8          38.1
power on the workload (mW)             78.8          78.6          78.8          78.8
static IR drop                         1.89%         1.90%         1.90%         1.90%
sign-off verdict                       OPEN, 3 open  OPEN, 1 open  FAIL, 1 open  OPEN, 1 open
=====================================  ============  ============  ============  ============

route10's verdict is the one with commit c728b1d's pending list (above).

Probes beside the run
---------------------

Two scratch runs used route9's databases while route10 ran; neither is a
flow stage or a change of main.

*ECO round routing only the changed nets.* A scratch copy of the ECO round
took up the wires of the nets whose pins the round changed and left every
other wire in place, with a retry that takes up the nets on and beside a pin
that the router reports without access point. On route9's routed database
and its sign-off extraction, at 3 threads, the round changed 209 nets (102
of them with wires to take up). The router still prepared pin access for the
whole block (23 min at 3 threads, against 4 min at 15 threads for the full
route of the last session's probe) and its first pass worked over the whole
die with the same memory as a full route (23.4 GB at 40% of the pass, after
26 min). At 30% of that pass it reported::

   [ERROR DRT-1231] Pin u_corr.acc_gxgy\[13\]$_DFFE_PP_/SI does not have access point

the error that stopped route6's rounds. The probe was stopped there, since
route10's own detailed route was starting and the two together would not
have fitted in memory; whether the retry would have ended the route is not
known. The round in main still routes every signal net again.

*SRAM clock guard of 0 ps.* The tree stage alone (``do-4_1_cts`` at 3
threads) on route9's placed database, which route10's equals, with
``HOLD_SRAM_GUARD_PS = 0`` in place of 15: the chains stop at 297.0 ps in
place of 312.0 (estimate), 5 delay buffers come out in place of 3, and hold
repair put in 7,058 buffers after the tree in place of 7,449 (-391). The
SRAM clock pins lie at 306.7 to 326.1 ps at the estimate, against 310.5 to
326.4 ps with the guard, since each chain steps in whole delay buffers of
about 17 ps: ``u_win_l1`` and ``u_orig`` came 17 to 18 ps earlier and
``u_grad_h`` 9 ps, while ``u_win_l0`` came out 11.6 ps later than with the
guard. Global routing, the route and
the extraction, where route8's SRAM pins fell below the earliest register,
were not run.

Not run or not met
------------------

* ``mutants`` (sign-off and the release bars): 25 of 30 against 26, listed
  in signoff/pending.
* ``make signoff`` in the clean clone of 9bc12ca failed ``electrical`` on
  its stale pending row alone; the OPEN verdict comes from a second
  sign-off run of the same database at commit c728b1d, not from a clean
  build of that commit.
* The ECO round routes every signal net again (75 minutes).
* Skew is 2.5 ps over the specification's aim of 75 ps at SS and FF.
* The lock check is not applicable in the clean clone, which has no locked
  copy beside it; the second run at c728b1d compares it.
* The flow's own ``make lvs`` was not run, and the kit has no LVS deck.
