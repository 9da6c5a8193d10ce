Runs place0 and place1: first placement at full size
====================================================

Both runs take the whole RTL at eight lanes through synthesis, floorplan,
scan swap, bit-sliced placement, global placement with scan stitching,
repair and detailed placement, at 1.0 GHz from the first run.

place0
------

The first placed database missed setup by 56.3 ps at SS (TNS -17,668 ps).
Every failing path ran from ``scan_en`` to an SE pin of a scan flop::

    500.0  500.0 v input external delay
     49.4  553.3 v input1056/Y (BUFx12_ASAP7_75t_R)
    ...
    113.2  878.9 v place8655/Y (BUFx2_ASAP7_75t_L)     fanout 19, slew 194 ps
     64.2  943.0 v u_grad_rows.row_gdx_q[91]$_DFF_P_/SE
    -83.2  886.8   library setup time
                  -56.3   slack (VIOLATED)

The functional SDC had left ``scan_en`` free with the 500 ps budget of the
other ports, so about 11,000 SE pins were timed at 1 GHz. Scan is off in
``func`` by definition, so the functional SDC now holds ``scan_en`` at 0 by
case analysis and the shift mode times the chains. Without those paths the
worst slack was +50.4 ps.

place1
------

The same flow with that constraint, and with ``global_connect`` after
detailed placement. The project's placement check had found 8,740 supply pins
of repair buffers on no net, because the flow connects them only at its last
stage.

============================================  ======================
figure                                        place1
============================================  ======================
synthesized cells                             48,472
placed cells, taps aside                      50,894 (3,838 taps)
cell area                                     8,015 um2
die, core                                     257.04 x 130.68 um, 252.72 x 126.36 um
utilization at floorplan                      54.1%
worst setup slack at SS, TNS                  +95.1 ps, 0
worst hold slack at FF, before hold repair    -10.3 ps
Vt mix                                        LVT 31.1%, RVT 60.3%, SLVT 8.6%
sliced registers, worst distance              3,339, 0.000 um
scan chains                                   7 of 1,549 flops on clk, 1 of 122 on cfg_clk
============================================  ======================

The worst setup path is inside the correlation accumulators, from a held
term of the previous part into an adder set's row sum::

    u_corr.cur_abs_h[1][0]$_DFF_P_/QN      122.8
    ...  (16 cells of the six-term sum)
    u_corr.g_set[1].own_abs_h[9]$_DFF_P_/D 832.6   slack 95.1

The scan shift simulation on this database shifted a pattern through all
eight chains, each arriving after exactly its length (``SCAN PASS: 8
chains``). The floorplan check passed its items and the placement check
found the macros legal and every supply pin connected.

The layout picture (``place1_layout.png``) and the density map
(``place1_density.png``) show the logic packed in a band across the middle
of the die, between the north and south macros, with the north-west and
north-east corners and the channels between the south pairs nearly empty. No
5 um bin is over 90% full.

Trial global route
~~~~~~~~~~~~~~~~~~

``scripts/trial_route.tcl`` routed the placed database globally with the
flow's layers and adjustment. It ended with 488 overflow (477 horizontal),
after 45 minutes of extra iterations::

    Layer     Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M2          607671   219248     36.08%       8 /  0 /  89
    M4          641511   241488     37.64%      11 /  0 / 182
    M6          547467   139132     25.41%       6 /  0 / 205
    Total      3934155  1191819     30.29%      26 /  4 / 488

``place1_congestion.txt`` sums the overflow in 20 um bins. All but a few
units lie in one column, x = 80 to 100 um. That is where the inner macro of
the south-west pair (east edge at x = 88.7 um, top at y = 49.0 um) and the
window macro L0 (west edge at x = 80.3 um, bottom at y = 81.7 um) overlap in
x, so every east-west net between the western lanes and the middle of the
die passes a 33 um gap between them, and the rows below the gap carry the
same traffic past the south-west pair's corner. The gradient-lane nets and
the window read data are among the nets named there.

This is not routable as it stands, and the floorplan must change before
the clock tree and routing: the south-west and south-east pairs move closer
to their corners, or the window pair's channel narrows, so that no macro
edge of the north pair lies over a south pair.

Not run
~~~~~~~

Clock tree, detailed route, hold repair, and every sign-off check after
placement. ``scan_en`` reaches 10,994 pins unbuffered in this database,
because repair skips a net held constant by case analysis. It needs a buffer
tree for the shift mode before the clock tree.
