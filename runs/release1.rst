Run release1: clean build of release 1.0
========================================

release1 is the release build of 1.0: a clean clone of the tagged commit
a2c9b0b at the Makefile's 12 threads, with an empty build folder, running
``make signoff SIGNOFF_ARGS=--record`` from synthesis on. ``make release
NUM_CORES=6`` ran beside it as soon as the ECO round had written the final
database. Scratch runs at 3 threads (place2, cts1 and cts2) shared the
machine during the flow and the ECO round.

The run repeats route7 exactly. Every stage's database up to the clock
tree has route7's checksum and so has the routed one. The ECO round found
the same 130 hold endpoints and put in the same 139 cells, and the final
database is route7's bit for bit::

   5_2_route       2d37d420a8761dbff338   (route6, route7 and release1)
   eco 6_final.odb 8893e7c15861c48764afd48fe8ceb1ddf460cecf   (route7 and release1)

Only the global route's database differs in its checksum (its log matches
route7's line for line apart from the run time), and the detailed router
then wrote the same routed database. Every figure of route7's run record
therefore stands for the release, and the sign-off runs below were made on
this build.

=======================================  ==========================================
step                                     wall time
=======================================  ==========================================
synthesis to the routed database         1 h 57 min
final stage, sign-off extraction         13 min
ECO round, with its final stage and GDS  1 h 41 min
views, interface check, full sign-off,   1 h 5 min
own checks, picture
``make signoff`` in all                  4 h 56 min
``make release`` (beside the above)      35 min
=======================================  ==========================================

Results
-------

=====================================  ==========================================================
item                                   result
=====================================  ==========================================================
``signoff run --record``               SIGNOFF OPEN: 26 checks pass, ``mutants`` open (25 of 30);
                                       the 16 recorded figures equal route7's in runs/signoff.csv
``signoff run --release``              SIGNOFF FAIL: 27 checks pass, ``mutants`` fails
hand-off SDCs                          the command's ``sdc``, ``constrained`` and ``slack`` pass
setup, hold                            +28.5 ps at SS, +8.2 ps at FF (``setup_slack_ns=0.028529``,
                                       ``hold_slack_ns=0.008234``)
interface timing                       PASS, 5,550 port checks within 41 ps
clock tree                             PASS, 6 corner and mode runs: 333.3 / 72.9 ps at SS,
                                       272.0 / 70.2 ps at TT, 242.9 / 70.6 ps at FF
final layout                           5 of 6: utilization at placement 55.07% against 54 +- 1
four-state                             PASS on the synthesized and the final netlist
scan shift                             PASS, 8 chains
layout picture                         the same file as runs/route7_layout.png
=====================================  ==========================================================

``make signoff`` ended with "a check failed", on the final layout check's
utilization item alone, as route7 did. Its own lines::

   check_interface: PASS (5550 port checks within 41.0 ps)
   SIGNOFF OPEN bdof_satd (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_clock_tree: PASS, 6 corner and mode runs
   FAIL utilization at placement 55.07% in build/flow/results/asap7/bdof_satd/base/3_place.odb, wanted 54 +- 1
   check_final: 5 passed, 1 failed
   SCAN PASS: 8 chains
   make signoff: a check failed, see above

and the release bars::

   SIGNOFF FAIL bdof_satd (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The views are route7's apart from the date stamps in the headers of the
GDS, the SPEF and the two SDCs. The SPEF bodies and SDC commands are the
same text, the timing models, LEF, netlist and scan chain order the same
files, and KLayout's layout comparison of the two GDS files finds the same
geometry.

The abstract check, written after the tag, was run by hand on release1's
views and final database. Outline, 818 pins and 1,755,803 shapes on M1 to
M7 pass. The port lists fail, because the six models list VDD and VSS as
plain inputs where the LEF has supply pins::

   FAIL ports: ... bdof_satd_func_ss.lib: 2 differences, VSS INPUT, LEF INOUT, VDD INPUT, LEF INOUT; ...
   check_abstract: 3 passed, 1 failed

Not run or not met
------------------

* ``mutants``: 25 of 30 against 26, listed in signoff/pending.
* Utilization at placement: 55.07%, listed under ``check_final``. Main
  carries the fix (run place2), which no full run has taken through yet.
* The models' supply pins, as above. Main writes them as ``pg_pin`` groups.
* The lock check is not applicable in the clean clone, which has no locked
  copy beside it. The working checkout compares it.
* The flow's own ``make lvs`` was not run, and the kit has no LVS deck.
