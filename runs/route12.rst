Run route12: clean build with the M6 straps apart, stopped in the ECO round
============================================================================

route12 is a clean clone of commit 88f1ded built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, started at 05:17. It is the first full run of two flow
changes made after release 1.1: the global route stage ends with a full
global route of the repaired database (``flow/scripts/post_global_route.tcl``,
commit c253b1c), and the VDD and VSS straps of M6 alternate every 2.7 um
instead of standing side by side (``flow/scripts/pdn.tcl``, commit
88f1ded). A first start at c253b1c, made before the strap change, was
stopped in its global route stage after its placed and tree-stage
databases had come out as route10's (SHA-1 ``3_place.odb`` 25d4a236...,
``4_cts.odb`` 18274a61...).

The run routed the block with no router marker and then **stopped in the
ECO round** at 08:59, after the round's own detailed route had also ended
with no marker: the round's check that every net is routed failed
(``[ERROR FLW-9242] eco: nets are left unrouted``). It wrote no final
database, so there is no sign-off run, no hand-off view, no own check on a
final layout and no release build for this commit. The cause is found and
fixed in main (ECO round, below); the flow inputs up to the routed database
are main's.

==========================================  =====================================
step                                        wall time
==========================================  =====================================
synthesis to placement                      16 min
tree stage                                  4 min
global route stage                          19 min
detailed routing                            1 h 15 min
final stage of the routed database,         17 min
sign-off extraction
ECO round, up to its stop                   1 h 30 min (detailed routing 1 h 22 min)
==========================================  =====================================

Scratch work shared the machine during the run: an 8-thread ECO round on
route11's database during synthesis and placement, tree-stage and global
route stages at 4 threads, OpenRCX extractions and single-threaded timing
sessions (Probes beside the run, below).

Placement to the routed database
--------------------------------

The strap change moved the placement: the placer reads the global router's
capacity, and every gcell row now has free M6 tracks. ``3_place.odb`` is
eae73b3a..., ``4_cts.odb`` b7e0e6bb..., and the CI's placement checks pass
on it (``check_floorplan.tcl`` 71 passed, ``check_placed.tcl`` none failed,
``signoff run --early`` SIGNOFF PARTIAL with placement, exceptions,
constrained and sdc passing).

=====================================  ===============  ==================
figure                                 route12          route10 / route11
=====================================  ===============  ==================
hold buffers after the tree            6,437            7,449
buffers of the global route stage's    157              253
``repair_design``
hold buffers at global route           474              1,045
global route wire after the stage      647,476 um       658,466 um (scratch
                                                        run of route10's
                                                        tree stage)
global route overflow                  0                0
router markers after each pass         15,701, 1,852,   15,865, 1,819,
                                       1,063, 13, 2,    1,198, 21, 0
                                       2, 0
detailed routing                       1 h 15 min       62 min
cells of the routed database (taps,    59,060,          60,743,
fill and macros aside), area           8,994.9 um2      9,131.3 um2
=====================================  ===============  ==================

In the full global route at the end of the stage, no clock net that drives
only clock buffers and inverters has more than its pin stubs on M4; the
clock nets with 20 um or more of M4 guides all drive a register or SRAM
clock pin (``clknet_leaf_0_clk_regs`` 38.8 um, ``clknet_3_6__leaf_clk_regs``
31.9 um, ``delaynet_21_clk`` 22.2 um), which the global router routes on
the signal layers by design.

The clock tree, extracted before the ECO round
----------------------------------------------

``scripts/check_clock_tree.tcl`` at SS in func on the routed database and
the sign-off extraction (the same figures on an OpenRCX extraction of
``5_2_route.odb``)::

   slow func clk: insertion 344.5 ps at u_row_fetch.slot_tag_q[0][5]$_DFFE_PP_/CLK, least 266.8 ps at u_row_fetch.in_row_q[322]$_DFF_P_/CLK, skew 77.7 ps over 10863 sinks, 6 of them SRAM pins (280.5 to 302.3 ps), 0 not reached
   PASS slow func: insertion 344.5 ps within 350 ps, skew 77.7 ps within 80 ps

Skew is where route11 had it (77.5 ps), but insertion delay has 5.5 ps to
spare against 22.4 ps in route11. The register clock pins by the clock net
that their subtree hangs from (late arrival at SS without derates, ps; a
scratch session on the same database and SPEF):

===============================  =====  =====================  ===================
subtree                          pins   extracted, least-most  tree stage estimate
===============================  =====  =====================  ===================
ungated registers (clk_regs)     753    292.7 - 344.5          315.9 - 371.9
row-fetch distribution           512    287.5 - 326.6          315.1 - 344.3
correction lanes 4, 5, 7         70     321.7 - 323.9          351.6 - 353.8
gradient rows' read              560    294.8 - 323.3          327.2 - 347.7
input rows                       684    266.8 - 318.2          295.6 - 343.0
gradient collection              280    269.9 - 312.0          307.3 - 348.6
===============================  =====  =====================  ===================

The late end is the ungated register tree. The builder put a chain of eight
delay buffers between the port and that tree's root (about 160 ps at SS), and the
latest register hangs from a level-3 net with 14 leaf buffers over 66.7 um
that the clock leaf step had given four more (``flow/scripts/clock_leaves.tcl``
moved ``clkbuf_leaf_15`` to ``clkbuf_leaf_18`` of ``clk_regs`` 28 um closer
to their branch). The early end is the input row registers' gate subtree,
as in route11's estimate. The tree stage's estimate is 18 to 37 ps later
than the extraction, subtree by subtree, and puts the ungated tree last as
well.

ECO round
---------

The round's timing on the sign-off extraction before its repairs (both
corners on the SS SPEF, as the round reads it): setup +34.4 ps, hold
-8.0 ps, and 15 pins over the 320 ps slew limit at SS, on three nets:

* 13 input pins of ``net5923``, all 13 loads of a ``BUFx6f`` repair buffer,
  342.0 to 337.2 ps;
* the outputs of two ``INVx1`` that drive ``u_row_fetch.in_row_q[75]`` and
  ``[68]``, each with one distant load (351.4 and 335.0 ps).

The slew step then in main took one pin at a time: the first pin's buffer
took the net's 13 loads, the next pin's buffer went onto the net that the
first had split off, and so on; its 13 buffers took 13, 13, 13, 13, 13, 13,
13, 6, 6, 6, 6, 6 and 5 loads, while the two outputs were left to the
report. The round put in 331 hold buffers (349 new
or resized cells in all), routed every signal net again (1 h 22 min, no
marker after the last pass), and its check then found nets without wires.

The cause, found on a scratch copy of the round that stops after its global
route and lists the signal nets that have no guide: the slew step ran
before the round began its incremental global route, and five nets of the
chain (``eco_slew_1_net``, ``_4``, ``_6``, ``_8`` and ``_13``), which no
later repair touched, got no guide, so the detailed router left them open.
Main now starts the incremental route before the scan-output and slew steps
(commit c4dc62c): with that order, the same copy gives every net a guide,
with the old slew step and with the new. The slew step now puts one buffer
on each net over its limit, halfway from the driver to the middle of the
pins over the limit, or of all loads when only the driver is over
(``flow/scripts/eco_slew.tcl``, commit bc4da30); on this database it puts
in three buffers, one on each of ``net5923``, ``in_row_q[75]`` and
``in_row_q[68]``. Neither change has been through a full run.

Probes beside the run
---------------------

*Free M6 tracks.* Counting the M6 tracks that no strap blocks (the strap
widened by the layer's spacing on both sides) in each of the 229 gcell rows
of 0.57 um: with VDD and VSS side by side, 0.096 um apart, 9 rows had no
free track and 8 rows one (route11's tree-stage database); with the straps
2.7 um apart, every row has two at least. The global router's layer
assignment moves a clock net below its layer range for the rest of that net
as soon as one of its edges finds no free track on the range's only
horizontal layer. Route11's tree-stage database with its grid rebuilt so
(``pdngen -ripup``, then the changed ``pdn.tcl``) went through the global
route stage at 4 threads: one clock net that drives only clock buffers kept
M4 guides (55.9 um), where the old grid left seven (34 to 63 um), with 749
hold buffers against 1,045 and 652,764 um of wire against 658,466.

*An ECO round that routes only the changed nets.* A scratch copy of the
round on route11's final database and sign-off SPEF (8 threads) took up
only the wires of the 102 signal nets whose pins had changed. The router
stopped with DRT-1231 at ``u_corr.acc_gxgy[13]`` (pin SI) halfway through
its first pass (8 minutes), and, after that net's wire was taken up too, at
``g_correct[7].u_correct.sample[2]`` (pin D) in its third pass; it was
stopped after about an hour of routing with 430 markers left, using as much
memory as a full route (24 GB). The full reroute stays.

*Delay chains of the tree builder.* ``flow/scripts/chain_trim.tcl`` (commit
4222a28) bypasses the last buffer of a delay chain while that lowers the
register skew at the estimate by 2 ps or more. The tree stage at 4 threads
on route12's placed database bypassed one buffer ahead of the ungated
register tree (17.7 ps): register skew at the estimate with the slow
corner's derates 80.1 -> 64.0 ps, one gate delay buffer instead of two,
6,539 hold buffers after the tree and 977 at global route (route12: 6,437
and 474), and no setup endpoint failing at either stage.

Not run or not met
------------------

* The run has no final database: no sign-off, hand-off view, own check of
  the final layout, layout picture or release build comes from it, and
  runs/signoff.csv is unchanged.
* The fixes of the ECO round and the delay chain step have not been through
  a full run.
* Insertion delay at SS had 5.5 ps to spare before the ECO round, and skew
  was 2.7 ps over the aim of 75 ps.
