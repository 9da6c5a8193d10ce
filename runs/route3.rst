Run route3: first routed database and full sign-off
===================================================

route3 is the whole flow from synthesis to GDS at commit 7da0555's flow
files, in an empty work folder, with the chains put in order by clock leaf
after the tree. A clean clone of commit 693e755 built synthesis, placement
and the tree again and wrote databases equal to route3's (the same SHA-1 for
``1_synth.odb``, ``3_place.odb`` and ``4_cts.odb``). That clone was stopped
in global routing, because two detailed routers at 22 GB each do not fit the
machine. ``make signoff`` then ran on route3's results (35 minutes).

Layout
------

============================================  ==================================
figure                                        route3
============================================  ==================================
synthesized cells                             48,306
hold buffers after the tree, at global route  8,381 and 562
standard cells at the end (fill and taps      60,598
aside)
global route overflow                         0
router markers after each iteration           16,823, 2,064, 1,239, ..., 29, 2,
                                              2, 0
signal wire length                            564,348 um, none above M7
setup slack at SS in func (extracted)         +11.7 ps
sliced registers                              3,339, all at 0.000 um
SLVT share                                    8.8%
============================================  ==================================

The sign-off command's verdict was FAIL. Its drc, lvs, routing, placement,
macros, grid, parasitics, corners, crossings, sdc, constrained and
exceptions checks passed.

The chain reorder broke the netlist
-----------------------------------

``equiv`` found one register whose next state differs from the synthesized
netlist, and ``gatesim`` failed every run on the final netlist with a wrong
SATD in the first cost::

    fail registers: 1 of 10968 registers' next states differ from the synthesised netlist: g_correct[5].u_correct.sample[8]
    fail final/test=edges,seed=1: ... BENCH FAIL cost 0 (tag 0xa0) has SATD 291850, expected 290846

Power and IR drop could not run, because they need the workload to pass on
the final netlist. A comparison of every pin's net before and after
``scan_reorder.tcl`` on a scratch tree showed the cause. The script had moved
the input of the buffer that drives each ``scan_out`` to the new last flop,
and placement repair had made those buffers part of functional nets as well
(``wire6922`` drove ``g_correct[5]``'s sample logic and the ``scan_out``
path). Each chain now keeps its last flop, so nothing after it moves, and the
same comparison then shows no change but the new scan input buffers (commit
ec6a0eb). route4 carries the fix.

Other misses
------------

=========================  ============================================================  ==========================
check                      figure                                                        cause, next step
=========================  ============================================================  ==========================
slack hold, shift          -212 ps, 146 endpoints, all between ``cfg_clk`` and ``clk``   the shift constraints
                                                                                         lacked the crossing
                                                                                         bounds; added
slack hold, func FF        -15.1 ps, ``row_data[683]`` to its input register             the register's clock leaf,
                                                                                         below
clocks, slew at TT         219 ps on 8 clock pins (limit 60)                             one leaf
clocks, port skew          67 to 73 ps (limit 50) on 2 input registers                   one leaf
electrical, slew           22 pins over 320 ps, worst 408 ps on two clock gate enables   repair from placement
                                                                                         estimates
electrical, port buffers   ``scan_in[2]`` to ``[5]``, ``scan_out[7]``                    reorder; fixed
structure                  ``cost_data[22]``, ``[23]`` constant                          listed with their reason
rtl                        309 registers and those two outputs differ                    follows from the netlist
                                                                                         fault; to be read again
=========================  ============================================================  ==========================

The leaf ``clknet_leaf_56_u_row_fetch.in_gclk`` drives 13 input registers
from 7.6 to 46.9 um across the north-west, 31 um from its buffer for the
farthest, so its far end has a slow edge and a late clock. It is the latest
sink of the tree and sets both the port skew and the hold miss at
``row_data[683]``. The project's clock script read on the extracted layout:

=========  ===============  ==============  ======================
corner     insertion, ps    least, ps       skew, ps (limit 80)
=========  ===============  ==============  ======================
SS         374.9            278.9           95.9
FF         278.6            177.9           100.7
=========  ===============  ==============  ======================

The six SRAM clock pins lay at 298 to 324 ps at SS, inside the spread. The
final-layout check passed its six items, the four-state run passed on both
netlists, and the scan shift simulation passed on all eight chains of the
final database. The four-state run does not compare values, so it passed on
the faulty final netlist too.
