Release notes
=============

Release 1.3
-----------

Release 1.3 of ``bdof_satd`` (commit 9bd3d78, tag ``v1.3``) is the fourth
hand-off of the block to the encoder-core integrator. The register port's
RTL changed; the rest of the RTL, the reference model and the flow up to
routing are release 1.2's. The block is not signed off: sign-off gives
SIGNOFF OPEN on the release build, with the mutant count as its only open
check, and the release bars fail on that check alone, as they did for
releases 1.0 to 1.2. Every project check passes on the release build.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Register port: the core carries out no access during its reset, and the
  acknowledge level of an access carried out before the reset acted stays
  up through the reset until the request level falls. A read acknowledged
  before the core has left reset now returns the value from before the
  reset; release 1.2 returned the reset state (188 of 295 such reads in the
  bench run ``test=access_resets``), and could repeat the access right after
  a short reset while the configuration side was taking its read data.
* The bench run ``test=access_resets`` requires that value, and sweeps
  reads of ``MODE``, ``SCRATCH`` and ``CANDIDATES`` with ``rst_n`` falling
  at each 250 ps step from 8 to 22 ns after ``csr_req``, at 8 and 40
  cycles. New check in ``make ci``: the crossing bench
  (``tb/crossing/run.sh``).
* The interface description states the row source's freedom, when
  ``row_ready`` is 1, writes to ``ID`` and ``STATUS``, the ``STATUS`` bits,
  the write's read data, a 6-cycle bound on ``csr_ack``, ``SCRATCH`` under a
  core reset and transfers before a core reset acts.
* ECO round: setup repair by resizing and threshold swaps alone (run record
  of route15, where a buffering move stopped the round), and a step that
  puts clock buffers ahead of a port register's clock pin when it arrives
  more than 40 ps before its clock's mean (run record of route16, whose
  first sign-off failed ``clocks`` on one such register, 65.5 ps early at
  SS against the 50 ps limit). The clock nets that the step changes are
  routed again.
* The five mutant survivors were read against the sign-off command's own
  analyses (run record of survivors1). Its equivalence proof observes the
  kit clock gates' pins, which is where survivors 4, 13 and 24 differ; its
  set-aside analysis finds differences for 2, 13 and 31 only after a core
  reset shorter than the specified 8 cycles or with none before use. No
  sequence that the interface allows shows any of them at a port.
* Survivor 4 holds the solver's clock gate open in every cycle out of reset;
  it had been described as holding the gate one cycle longer.
* New check, part of ``make ci``: the survivor search
  (``tests/survivors/run.sh``), which runs the bench with a copy of the
  design carrying one survivor's change beside it and compares every port
  and every enabled SRAM access; it finds no difference for any of the five
  and finds one for its own changed copy in every run.
* signoff/pending states the mutant count as the command's miss, with the
  counterexamples and the checks that stand in.

What was run
~~~~~~~~~~~~

Run route16 built the release at the Makefile's 12 threads (run record of
route16). A clean checkout of commit edebf46 ran ``make signoff
SIGNOFF_ARGS=--record`` from synthesis on; its sign-off failed ``clocks``.
The checkout was then brought to commit 9bd3d78, which changes only the
ECO round's scripts and the records, the round's result was deleted, and
``make signoff SIGNOFF_ARGS=--record`` ran the sign-off extraction, the
ECO round, the views, the interface comparison, the abstract check, the
full ``signoff`` run with its timing checks on the hand-off SDCs, and the
project's own checks from the same routed database. ``make release`` ran
``signoff run --release`` after that record, and found every recorded
figure within its tolerance. Run route15,
a clean build of the register port change before the ECO round's changes,
stopped in its ECO round (run record of route15).

=====================================  ==========================================================
item                                   result on route16
=====================================  ==========================================================
``signoff run`` (``make signoff``)     SIGNOFF OPEN: 26 checks pass, ``mutants`` open (25 of 30)
``signoff run --release``              SIGNOFF FAIL: 27 checks pass, ``mutants`` fails
setup, hold                            +31.5 ps at SS, +4.2 ps at FF (func; +4.3 ps in shift)
clock tree                             348.9 ps and 63.6 ps at SS, limits 350 and 80 ps,
                                       aim 75 ps of skew met; port-register skew 36.3 ps at
                                       SS (limit 50); clock pin slew 23.8 ps at TT
power, IR drop                         78.4 mW on the workload (estimate), 1.9% static drop
hand-off SDCs                          the command's ``sdc``, ``constrained`` and ``slack`` pass
interface timing                       5,550 port checks within 41 ps, SS, TT and FF
abstract                               4 of 4: outline, pins, obstructions, port lists
four-state, scan shift                 pass on both netlists; 8 chains flushed
final layout check                     6 of 6: utilization at placement 54.63% (54 +- 1)
=====================================  ==========================================================

Known problems
~~~~~~~~~~~~~~

* The mutant count is 25 of 30 against 26, with the same five survivors as
  releases 1.0 to 1.2. Each changes no output under the interface's rules
  (signoff/pending gives each one's reason).
* Hold at FF is +4.2 ps (+2.2 ps on the hand-off SDCs), against +8.7 ps in
  release 1.2, at ``u_row_fetch.in_row_q[671]``, which the ECO round
  delayed by four buffers; its hold repair timed the new clock nets
  without parasitics.
* The insertion delay at SS is 348.9 ps, 1.1 ps inside the limit and 18.9
  ps over the aim of 330 ps.
* The tree stage leaves a register on a clock branch when no leaf of its
  root lies within 30 um; only the ECO round's delay step brings such a
  port register's arrival to the mean.
* Hold repair puts in 6,654 buffers after the tree, 878 at global route and
  363 in the ECO round, most of them at SRAM inputs and input ports.
* The ECO round routes every signal net again (46 minutes in route16).
* The timing models are nominal on their setup and hold arcs, so they can
  be up to 41 ps off flat timing at a port (integration notes, Interface
  timing).

What was not run
~~~~~~~~~~~~~~~~

* No LVS deck exists for the kit. Sign-off traced the GDS's metal and vias
  to the cells' pins and extracted no device.
* The DRC deck ran on 73 of the die's 364 windows, as sign-off draws them.
* Timing through the SRAMs, their power and the IR drop rest on the
  macro's typical-only view and stated power, and are estimates.
* In scan shift, OpenSTA reaches no register behind a clock gate, so most
  scan ports are untimed there in flat timing and in the models; the scan
  shift simulation of the final database stands in for them.
* The flow's own ``make lvs`` was not run.

Builds between releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run route15, a clean build of commit 64455d5 (the register port change),
routed with no marker and stopped in its ECO round, first on RSZ-0074 in a
buffering move of its setup repair and then, with setup repair by resizing
alone, at the end of its session in the round's detailed routing. It has
no final database (run record of route15).

Release 1.2
-----------

Release 1.2 of ``bdof_satd`` (commit d490e1c, tag ``v1.2``) is the third
hand-off of the block to the encoder-core integrator. The RTL, the
testbenches and the reference model are those of releases 1.0 and 1.1 (RTL
frozen since commit a1e4ee4); the flow changed. The block is not signed
off: sign-off gives SIGNOFF OPEN on the release build, with the mutant
count as its only open check, and the release bars fail on that check
alone, as they did for releases 1.0 and 1.1. Every project check passes on
the release build.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Global route stage: it ends with a full global route of the repaired
  database, so that no clock net keeps the signal-layer guides of the
  stage's incremental reroute (specification, Clock tree).
* Power grid: the M6 VDD and VSS straps alternate every 2.7 um instead of
  standing side by side, which leaves every gcell row free M6 tracks for
  the clock nets.
* Tree stage: the last buffer of a delay chain is bypassed while that
  lowers the register skew at the estimate by 2 ps or more, and a register
  that the tree builder hung on a clock branch moves to the nearest leaf
  within 30 um (specification, Clock tree).
* ECO round: its incremental global route begins before any edit, its slew
  step puts one buffer on each net over its limit, and its setup repair
  works to 15 ps of margin (specification, ECO round).

What was run
~~~~~~~~~~~~

Run route14 built the release from a clean checkout of the tagged commit at
the Makefile's 12 threads (run record of route14): ``make signoff
SIGNOFF_ARGS=--record`` ran synthesis, the flow to GDS, the ECO round, the
views, the interface comparison, the abstract check, the full ``signoff``
run and its timing checks on the hand-off SDCs, and the project's own
checks. ``make release`` ran ``signoff run --release`` beside it, at 6
threads, once the final database was written, and ``signoff run
--release`` ran again after ``make signoff`` had recorded route14's
figures, with the same verdict and every recorded figure within its
tolerance. Runs route12 and route13
were clean builds of main between the releases; neither was a release
(run records of route12 and route13).

=====================================  ==========================================================
item                                   result on route14
=====================================  ==========================================================
``signoff run`` (``make signoff``)     SIGNOFF OPEN: 26 checks pass, ``mutants`` open (25 of 30)
``signoff run --release``              SIGNOFF FAIL: 27 checks pass, ``mutants`` fails
setup, hold                            +32.8 ps at SS, +8.7 ps at FF, both modes
clock tree                             331.7 ps and 68.2 ps at SS, limits 350 and 80 ps,
                                       aim 75 ps of skew met; clock pin slew 48.1 ps at TT
power, IR drop                         78.6 mW on the workload (estimate), 1.9% static drop
hand-off SDCs                          the command's ``sdc``, ``constrained`` and ``slack`` pass
interface timing                       5,550 port checks within 41 ps, SS, TT and FF
abstract                               4 of 4: outline, pins, obstructions, port lists
four-state, scan shift                 pass on both netlists; 8 chains flushed
final layout check                     6 of 6: utilization at placement 54.74% (54 +- 1)
=====================================  ==========================================================

Known problems
~~~~~~~~~~~~~~

* The mutant count is 25 of 30 against 26, with the same five survivors as
  releases 1.0 and 1.1. Each changes no output under the interface's rules
  (signoff/pending gives each one's reason).
* Hold repair puts in 6,535 buffers after the tree, 901 at global route and
  186 in the ECO round (release 1.1: 7,449, 1,045 and 106), most of them
  at SRAM inputs and input ports.
* ``u_row_fetch.parity_event`` keeps its clock branch, which the global
  router routes on the signal layers; its clock pin reads 35.5 ps at TT,
  inside the 60 ps limit.
* The ECO round routes every signal net again (82 minutes in route14).
* The timing models are nominal on their setup and hold arcs, so they can
  be up to 41 ps off flat timing at a port (integration notes, Interface
  timing).

What was not run
~~~~~~~~~~~~~~~~

* No LVS deck exists for the kit. Sign-off traced the GDS's metal and vias
  to the cells' pins and extracted no device.
* The DRC deck ran on 73 of the die's 364 windows, as sign-off draws them.
* Timing through the SRAMs, their power and the IR drop rest on the
  macro's typical-only view and stated power, and are estimates.
* In scan shift, OpenSTA reaches no register behind a clock gate, so most
  scan ports are untimed there in flat timing and in the models; the scan
  shift simulation of the final database stands in for them.
* The flow's own ``make lvs`` was not run.

Builds between releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main at commit 88f1ded went through one clean build, run route12 (run
record of route12): with the M6 power straps apart, its hold repair put in
6,437 buffers after the tree and 474 at global route (release 1.1: 7,449
and 1,045), but its tree's insertion delay came within 5.5 ps of the limit
at SS, and its ECO round stopped on nets that its slew step had added
before the round's global route began, so the build has no final database.
Main at commit 8d2711c fixes the round and shortens the tree builder's
delay chain ahead of the late subtree, and went through one clean build,
run route13 (run record of route13): the round completed, the clock tree
measured 333.4 ps and 65.6 ps at SS (release 1.1: 327.6 ps and 77.5 ps),
every project check passed, but sign-off failed ``clocks`` on one register
clock pin that the tree builder had hung on a clock branch (75.4 ps at TT
against 60 ps), and setup slack was +10.6 ps (release 1.1: +20.6 ps), so no
release was cut from it. Main at commit d490e1c moves such registers off
the branches and repairs setup to 15 ps in the ECO round, and is release
1.2.

Release 1.1
-----------

Release 1.1 of ``bdof_satd`` (commit 8ea7254, tag ``v1.1``) is the second
hand-off of the block to the encoder-core integrator. The RTL, the
testbenches and the reference model are those of release 1.0 (RTL frozen
since commit a1e4ee4); the flow, the views and the project's checks
changed. The block is not signed off: sign-off gives SIGNOFF OPEN on the
release build, with the mutant count as its only open check, and the
release bars fail on that check alone, as they did for release 1.0. Every
project check passes on the release build.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Placement repair uses no buffer above x8, so the scan enable tree is no
  longer built from 594 ``BUFx16f``; utilization at placement is 54.75%,
  inside the specification's 54 +- 1% (release 1.0: 55.07%).
* Clock tree: a delay buffer goes ahead of every clock gate whose earliest
  register lies more than 25 ps below the median at the tree stage's
  estimate (three gates), and the SRAM clock delay chains stop 15 ps above
  the earliest register (specification, Clock tree).
* ECO round: before its repairs it buffers every input pin over its slew
  limit on the extraction, halfway from the driver (specification, ECO
  round).
* Views: the six timing models carry VDD and VSS as supply pins
  (``pg_pin``), and ``make signoff`` and ``make abstract`` run the abstract
  check of the LEF, the netlist and the models (integration notes, Views).

What was run
~~~~~~~~~~~~

Run route11 built the release from a clean checkout of the tagged commit at
the Makefile's 12 threads (run record of route11): ``make signoff
SIGNOFF_ARGS=--record`` ran synthesis, the flow to GDS, the ECO round, the
views, the interface comparison, the abstract check, the full ``signoff``
run and its timing checks on the hand-off SDCs, and the project's own
checks. ``make release`` ran ``signoff run --release`` beside it, at 6
threads, once the final database was written. route11's final database is
route10's bit for bit (the same SHA-1 of the ECO round's ``6_final.odb``,
020c31f0...), and every figure of its sign-off run but the bench's run time
equals route10's, so the run records of route10 and route11 both hold for
the release.

=====================================  ==========================================================
item                                   result on route11
=====================================  ==========================================================
``signoff run`` (``make signoff``)     SIGNOFF OPEN: 26 checks pass, ``mutants`` open (25 of 30)
``signoff run --release``              SIGNOFF FAIL: 27 checks pass, ``mutants`` fails
setup, hold                            +20.6 ps at SS, +6.6 ps at FF, both modes
clock tree                             327.6 ps and 77.5 ps at SS, limits 350 and 80 ps
power, IR drop                         78.8 mW on the workload (estimate), 1.9% static drop
hand-off SDCs                          the command's ``sdc``, ``constrained`` and ``slack`` pass
interface timing                       5,550 port checks within 41 ps, SS, TT and FF
abstract                               4 of 4: outline, pins, obstructions, port lists
four-state, scan shift                 pass on both netlists; 8 chains flushed
final layout check                     6 of 6: utilization at placement 54.75% (54 +- 1)
=====================================  ==========================================================

Known problems
~~~~~~~~~~~~~~

* The mutant count is 25 of 30 against 26, with the same five survivors as
  release 1.0. Each changes no output under the interface's rules
  (signoff/pending gives each one's reason).
* Skew is 77.5 ps at SS, inside the 80 ps limit but 2.5 ps over the
  specification's aim of 75 ps. The latest sinks hang on one level-2 net of
  the row-fetch distribution gate, which the tree stage's estimate does not
  show (specification, Clock tree).
* Setup slack at SS is +20.6 ps and hold slack at FF +6.6 ps (release 1.0:
  +28.5 and +8.2 ps).
* Hold repair after the tree puts in 7,449 buffers (release 1.0: 7,260),
  3,251 of them at SRAM inputs, since the SRAM clock pins now stay above
  the earliest register.
* The timing models are nominal on their setup and hold arcs, so they can
  be up to 41 ps off flat timing at a port (integration notes, Interface
  timing).

What was not run
~~~~~~~~~~~~~~~~

* No LVS deck exists for the kit. Sign-off traced the GDS's metal and vias
  to the cells' pins and extracted no device.
* The DRC deck ran on 73 of the die's 364 windows, as sign-off draws them.
* Timing through the SRAMs, their power and the IR drop rest on the
  macro's typical-only view and stated power, and are estimates.
* In scan shift, OpenSTA reaches no register behind a clock gate, so most
  scan ports are untimed there in flat timing and in the models; the scan
  shift simulation of the final database stands in for them.
* The flow's own ``make lvs`` was not run.

Builds between the releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main at commit d7e0333 went through one clean build, run route8 (run
record of route8). It fixes two of release 1.0's known problems (below):
utilization at placement is 54.75%, and the models carry VDD and VSS as
supply pins (the abstract check passes 4 of 4 on its views). Sign-off
gives the same verdict as release 1.0, and the release bars fail on the
mutant count alone. The project's clock tree check, however, fails on skew
at every corner (89.1 ps at SS, 81.1 ps at TT and 80.4 ps at FF against 80
ps), where release 1.0 passes, so no new release was cut from it; its run
record gives the cause.

Main at commit 724a0eb went through one clean build, run route9 (run
record of route9). Its clock tree passes the project's check at every
corner again (76.6 ps of skew at SS against 80 ps), after a delay buffer
was put ahead of each clock gate whose registers lay well below the
median and the SRAM clock pins were kept above the earliest register.
Sign-off, though, fails ``electrical`` on one pin, the scan enable of a
clock gate clone that the ECO round's repair could not see (391.5 ps
against 320 ps at SS), so no new release was cut from it either.

Main at commit 9bc12ca went through one clean build, run route10 (run
record of route10), with the ECO round's new slew step: it buffered that
pin, which then read 58 ps at SS, and every slew item of sign-off passes.
Sign-off on route10's final database gives SIGNOFF OPEN once the stale
pending row of the slew miss is removed (commit c728b1d), the mutant count
being the one open item, and every project check passes: clock tree (77.5
ps of skew at SS), final layout (54.75% at placement), abstract, interface,
four-state and scan shift. Since that verdict came from a second sign-off
run rather than from a clean build of the commit that removed the row, the
release was cut only after route11, a clean build of commit 8ea7254, whose
flow inputs are route10's.

Release 1.0
-----------

Release 1.0 of ``bdof_satd`` (commit a2c9b0b, tag ``v1.0``) is the first hand-off of the block to the
encoder-core integrator: the frozen RTL, its testbenches, the flow that
builds the layout from it, the sign-off configuration and the scripts that
write the hand-off views. The block is not signed off: sign-off gives SIGNOFF
OPEN on the release build, with the mutant count as its only open check, and
the release bars fail on that check alone. The release goes on from that
build with every miss in signoff/pending.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

* RTL (rtl/), frozen since commit a1e4ee4, and the testbenches (tb/), the
  reference model (model/) and its vectors (tests/cases/).
* The flow (flow/): synthesis, scan, floorplan, power grid, placement, clock
  tree, routing and the ECO round, with the constraints of both modes.
* The sign-off configuration (signoff/) with the specification's limits and
  the pending list of every miss that stands.
* ``make views``, which writes the hand-off views of the final database
  (integration notes, Views).
* The specification, the interface description, the integration notes and
  the design review (doc/), and the run records (runs/).

The views are build results and are not committed. ``make views`` writes
them from a clean checkout, and ``SHA256SUMS`` in build/views/ names the
commit and each file's checksum.

What was run
~~~~~~~~~~~~

Run release1 built the release from a clean checkout of the tagged commit
at the Makefile's 12 threads (run record of release1): ``make signoff
SIGNOFF_ARGS=--record`` ran synthesis, the flow to GDS, the ECO round, the
views, the interface comparison of the views' timing models, the full
``signoff`` run and its timing checks on the hand-off SDCs, and the
project's own checks (clock tree, final layout, four-state simulation of
both netlists, scan shift). ``make release`` ran ``signoff run --release``
beside it, at 6 threads, once the final database was written.

release1's final database is route7's bit for bit (the same SHA-1 of the
ECO round's ``6_final.odb``), and its views equal route7's apart from the
date stamps in the GDS, SPEF and SDC headers, so the figures of route7's
run record are the release's.

=====================================  ==========================================================
item                                   result on release1
=====================================  ==========================================================
``signoff run`` (``make signoff``)     SIGNOFF OPEN: 26 checks pass, ``mutants`` open (25 of 30)
``signoff run --release``              SIGNOFF FAIL: 27 checks pass, ``mutants`` fails
setup, hold                            +28.5 ps at SS, +8.2 ps at FF, both modes
clock tree                             333.3 ps and 72.9 ps at SS, limits 350 and 80 ps
power, IR drop                         78.6 mW on the workload (estimate), 1.9% static drop
hand-off SDCs                          the command's ``sdc``, ``constrained`` and ``slack`` pass
interface timing                       5,550 port checks within 41 ps, SS, TT and FF
four-state, scan shift                 pass on both netlists; 8 chains flushed
final layout check                     5 of 6: utilization at placement 55.07% (54 +- 1)
=====================================  ==========================================================

Known problems
~~~~~~~~~~~~~~

* The mutant count is 25 of 30 against 26. The five survivors change no
  output (signoff/pending gives each one's reason).
* Utilization at placement is 55.07% against the specification's 54 +- 1%.
* The six timing models list VDD and VSS as plain input pins, while the LEF
  has them as supply pins. Tools that match a model's pins with the LEF's
  may report them. The abstract check, written after the release, found
  this on release1's views (``check_abstract: 3 passed, 1 failed``), and
  main writes the supplies as ``pg_pin`` groups.

What was not run
~~~~~~~~~~~~~~~~

* No LVS deck exists for the kit. Sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device.
* The DRC deck ran on 73 of the die's 364 windows, as sign-off draws them.
* The release build ran no check of the abstract LEF. The abstract check
  was written afterwards and run by hand on release1's views and database
  (outline, pins and obstructions pass, the port lists fail on the supplies
  as above).
* Timing through the SRAMs, their power and the IR drop rest on the macro's
  typical-only view and stated power, and are estimates.
* In scan shift, OpenSTA reaches no register behind a clock gate, so most
  scan ports are untimed there in flat timing and in the models; the scan
  shift simulation of the final database stands in for them.
* The flow's own ``make lvs`` was not run.
