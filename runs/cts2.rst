Runs cts1 and cts2: the input registers' clock gate higher in the tree
=======================================================================

Route7 put 7,260 hold buffers in after the clock tree, and 3,157 of them
served the input ports (``scripts/hold_classes.tcl`` on route7's
``4_cts.odb``, fast corner, estimated parasitics). We measured why on that
database and tried two changes to the clock tree stage (runs cts1 and cts2),
each from route7's placed database in a scratch clone, at 3 threads. A rerun of the
unchanged step at 3 threads wrote an ``4_1_cts.odb`` with route7's checksum
(``47411a371c16ee46db97``), so route7's tree and logs serve as the
baseline.

Measurements on route7's tree
-----------------------------

The port budgets count from the register nearest the mean clock arrival.
Arrivals below are midway between early and late, as the budgets take them,
with the hold buffers taken out for the slacks.

=================================  ====================  ====================
figure                             FF                    SS
=================================  ====================  ====================
registers of clk, earliest / mean  179.9 / 210.4 /       273.0 / 310.5 /
/ latest (ps)                      250.2                 350.5
input registers (684)              199.9 / 216.1 /       297.0 / 312.5 /
                                   248.7                 345.2
SRAM clock pins (6)                192.3 / 202.5 /       287.8 / 294.1 /
                                   209.1                 304.1
hold slack at ``in_row_q`` D,      -57.4 (L0), -24.2     not a hold corner
median (ps)                        (L1), -24.0
                                   (original)
=================================  ====================  ====================

The input registers as a whole sit only 5.7 ps above the mean at FF. Their
L0 half (bits 251:0, west of the window pair) arrives about 34 ps after the
east half at SS, because the gate's tree is one H-tree over both groups. Its
west branch buffers sit at y = 74 to 91 um, near the lower edge of the
window pair, and the L0 registers at y = 105 to 126 um. A register exactly
at the mean would still be about 35 ps short at FF, and about 45 ps with the
flow's 10 ps margin. The early reference pin and the late capture pin differ
by 33 ps of derate with no common-path credit, and uncertainty (8 ps) and
the flop's hold (6.5 ps) come on top, against about 12 ps of port buffer and
wire. Before its input buffer each row bit carries 3.56 hold buffers in L0,
2.41 in L1, 2.39 in the original field and 2.90 in the side field, and the
classifier also counts the buffers behind the input buffer.

The input registers drive the macros' write data straight, with no logic
between. Without hold buffers the median hold slack from ``in_row_q`` to
``wd_in`` at FF is +25.1 ps on ``u_win_l0``, +3.6 ps on ``u_win_l1`` and
-0.9 ps on ``u_orig`` (route7 put 372 buffers there). The parity, tag and
index checks have 100 ps or more. An earlier clock at the input registers
therefore takes hold need off the ports only as far as the macro stage has
slack above the 10 ps margin, which is about 15 ps on ``u_win_l0`` and
nothing on the other two. The rest moves one stage in.

Changes tried
-------------

cts1 bypassed the branch buffers below the gate's first buffer whose
registers arrived later than the earliest branch by more than half a stage
(``clkbuf_2_0_0`` and ``clkbuf_2_1_0`` of ``u_row_fetch.in_gclk``, the two
west branches). cts2 moved the gate's clock input from its leaf
``clknet_leaf_2_clk`` to the net above it, ``clknet_1_1__leaf_clk``, with a
check that no input register then arrives before the block's earliest
register (a scratch hook sourced from ``post_cts.tcl`` after the leaves are
gathered, not kept in the flow). The step's log for cts2:

::

   input_clock_gate: u_row_fetch.u_in_gate.u_icg from clknet_leaf_2_clk to clknet_1_1__leaf_clk, its earliest register from 319.7 to 297.1 ps (floor 293.4 ps)
   [INFO RSZ-0046] Found 2656 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6808 hold buffers.

Results
-------

Hold buffers are the classifier's on each ``4_cts.odb``. Slack and the
clock tree figures are on estimated parasitics, one corner a session
(``scripts/check_clock_tree.sh`` for insertion delay and skew).

===================================  ==============  ==============  ==============
figure                               route7          cts1            cts2
===================================  ==============  ==============  ==============
hold buffers after the tree          7,260           7,192           6,808
input port                           3,157           3,081           2,232
SRAM input                           2,782           2,801           3,254
scan hop                             557             547             526
register to register                 582             581             575
mixed                                182             182             221
hold TNS before repair (ps)          -44,950         -43,507         -37,908
setup WNS at SS, TNS (ps)            +12.1, 0        +12.1, 0        +12.1, 0
hold WNS at FF / SS (ps)             +9.7 / +23.9    +9.7 / +20.3    +6.1 / +16.6
insertion, skew at SS (ps)           358.1, 78.6     358.1, 78.6     358.1, 78.6
insertion, skew at TT (ps)           289.1, 73.0     287.3, 71.3     291.3, 75.3
insertion, skew at FF (ps)           259.2, 75.6     259.2, 75.6     263.0, 79.4
hold buffers at global route         717             not run         631
setup WNS at global route, before    -30.4 / +4.0    not run         -47.6 / +1.5
and after repair (ps)
hold WNS at global route before      -9.6            not run         -29.3
repair (ps)
===================================  ==============  ==============  ==============

cts2 took 925 buffers off the input ports and put 472 on the macro
inputs, a net saving of 452 (6.2%). The move is one whole stage (22.6 ps
at SS), and the SRAM stage took half of it, as measured above. Without hold
buffers the median slack at FF went from -24.2 to -9.1 ps at the L1 input
registers and from +3.6 to -7.9 ps at ``u_win_l1`` write data. cts1 took
its 68 from L0 alone, and the longer net under the gate's first buffer made
the east half 2.5 ps later.

cts2 costs skew at FF. The new wire to the gate loads
``clknet_1_1__leaf_clk``, which feeds the east half of the register tree, so
the latest sinks (``u_grad_rows.collect_gdx_q``) arrive 3.8 ps later at FF
and the estimated skew there reads 79.4 ps against the limit of 80 and the
aim of 75. Route7's routed tree read 70.6 ps at FF, so about 74 ps can be
expected once routed, which is not checked yet. The estimate at SS reads
358.1 ps on all three, 25 ps over route7's extracted 333.3 ps, as the plan
says the estimate does (section Clock tree).

cts2 was taken through global route at 3 threads, and route7's own
global route at 12 threads serves as its baseline. The step repaired hold
on fewer endpoints, but its worst endpoints are now the window macro's
write data, and setup before repair read 17 ps worse at the same endpoint
(``u_corr.sgydi[16]``, -47.6 ps against -30.4 ps):

::

   route7, hold repair at global route
   [INFO RSZ-0046] Found 649 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -9.612 | -129.353 | u_row_fetch.u_win_l1.u_ram/wd_in[230]
   [INFO RSZ-0032] Inserted 717 hold buffers.

   cts2, hold repair at global route
   [INFO RSZ-0046] Found 589 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -29.261 | -169.950 | u_row_fetch.u_win_l1.u_ram/wd_in[41]
   [INFO RSZ-0032] Inserted 631 hold buffers.

Over both steps cts2 put in 7,439 hold buffers against route7's 7,977
(6.7% fewer). Setup closed at global route with 1.5 ps to spare against
4.0, which the later stages of route7 had turned into +28.5 ps at sign-off,
but a margin that small needs the routed result before the change is kept.

Not run or not checked
----------------------

* cts1 stopped after the tree. Neither trial was routed in detail or
  extracted, so the clock tree check on the extracted layout, the hold at FF
  after the ECO round and the sign-off command were not run. The skew at FF
  after routing is therefore not known.
* The combination of both changes, and moving the row-stream macros' clocks
  earlier with the input registers, were not tried. The second is what the
  macro stage needs before an earlier input clock pays in full.

Decision
--------

The change is not kept. Most of the input ports' hold need comes from the
budgets themselves (derate between the reference pin and the capture pin,
uncertainty and the flop's hold against about 12 ps of port buffer and
wire), and an earlier input clock passes the rest to the macro write data.
A smaller count would need the three row-stream macros clocked earlier
together with the input registers, with the setup and skew margins that
cts2 showed to be thin.
