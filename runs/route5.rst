Run route5: clock leaves gathered, ECO round, full sign-off
===========================================================

route5 starts from route4's global placement (``3_3_place_gp.odb``, the same
as a clean build's) and runs resize, detailed placement, the tree, routing
and finish with the flow files of commit 66223a5: the clock leaves are
gathered after the tree, and ``repair_design`` aims 30% under the slew limit.
The stages from resize on ran at 12 threads. A clean clone of commit
5be2cfb ran ``make ci`` at 8 threads (25 minutes, every step passed) and
wrote a ``3_place.odb`` with the same SHA-1 as route5's. An ECO round then repaired the
routed database with the sign-off command's extraction (``scripts/eco.sh``),
and the sign-off command and the project's own checks ran on the result.

The leaf that set route3's clock misses
---------------------------------------

route3's run record blamed a leaf 40 um long. The leaf was worse than that:
the tree builder's sink clustering had put two input registers at x = 186 um
(``in_row_q[665]`` and ``[670]``) on a leaf whose other ten registers lie at
x = 30 to 42 um, 147 um away, and a second leaf of the same gate spanned
149 um. ``flow/scripts/clock_leaves.tcl`` now moves every register that lies
more than 30 um from the median of its leaf to the nearest leaf of the same
gate or port, and centres the changed leaves' buffers on their sinks. In
route5 it moved 57 of 10,852 register clock pins between 51 of 990 leaves,
and no leaf was left wider than 30 um around its median.

The project's clock script on the extracted layouts:

=========  =========================  ==========================  ==========================
corner     route3 (limit 350 / 80)    route5 before the ECO       route5 after the ECO
=========  =========================  ==========================  ==========================
SS         374.9 ps / 95.9 ps         343.8 ps / 76.4 ps          344.4 ps / 76.5 ps
FF         278.6 ps / 100.7 ps        247.3 ps / 67.2 ps          247.7 ps / 67.3 ps
=========  =========================  ==========================  ==========================

Every corner and mode passes, with 5.6 ps of insertion and 3.5 ps of skew to
spare at SS. The worst sink is now an input register (``in_row_q[664]``),
and the six SRAM clock pins lie at 300 to 326 ps at SS, inside the spread.
The sign-off command's own clock figures after the ECO: latency 297 ps at SS,
skew 75 ps, clock-pin slew at most 42.9 ps at TT (limit 60), port skew 42 ps
(limit 50).

Layout
------

============================================  ==================================
figure                                        route5
============================================  ==================================
buffers from repair_design at placement       671 in 38 nets (route4: 434)
hold buffers after the tree, at global route  8,400 and 899
global route overflow                         0 on every layer
router markers after each iteration           16,899, 2,048, 1,196, 30, 0
detailed routing                              69 minutes at 12 threads
standard cells at the end (fill and taps      61,388
aside)
signal wire length                            561,814 um, none above M7
============================================  ==================================

ECO round
---------

With the sign-off extraction read for both corners, the routed database
had no slew or capacitance violation (the 30% margin at placement and
global route covered what route3 missed), setup +9.0 ps and hold -2.6 ps at
FF. The round put in 27 hold buffers for 30 endpoints (margin 5 ps), placed
29 new or resized cells with every other cell locked, and routed 58 nets
again. The router needed five passes on the whole block (303, 248, 243, 3,
0 markers), which took most of the round's 58 minutes. This round ran
before the stage gained its port buffer for scan outputs (below), so a
clean build's ECO round now differs from route5's at ``scan_out[3]`` and
``[7]``.

=====================  ==================================  ==================================
check                  before the ECO (``variant=base``)   after the ECO
=====================  ==================================  ==================================
setup, SS func         +9.0 ps                             +9.2 ps
hold, FF func/shift    -2.2 ps at one SRAM data input      +1.0 ps
slew, capacitance      pass                                pass
power on the workload  78.8 mW                             78.8 mW
IR drop                1.9%                                1.9% (13.2 mV, limit 3%)
=====================  ==================================  ==================================

Power is 78.8 mW on the workload at TT (16.5 mW in the clock network, 32.2
mW in the six SRAMs by their stated macro power), over 8,423 ns and 664 nJ.
The IR drop is static, with the 56 bump feed points of each rail from the
bump plan.

Sign-off
--------

The full sign-off run on the ECO round's result (``build/signoff/route5_final``,
recorded in runs/signoff.csv) gave SIGNOFF OPEN: 25 checks passed, and the
three that failed are listed in signoff/pending. An earlier run on the same
database, before the pending list was brought up to date, had failed on
rows under which nothing failed any more:

=================  ===============================================================  ==================================
check              figure                                                           state
=================  ===============================================================  ==================================
electrical         ``scan_out[7]`` drives a logic net with no port buffer           open, below
slack, power, ir,  nothing failed under their pending rows                           rows removed
clocks
rtl                ``cost_data[22]``, ``[23]`` and 308 registers differ from the    open, below
                   RTL
mutants            25 of 30 caught, 26 needed                                       open, in signoff/pending
=================  ===============================================================  ==================================

Every other check passed: lock, design, bench, coverage, gatesim (nine runs
on both netlists), size, equiv, structure, crossings, placement, macros,
grid, routing, drc (no marker), lvs, corners, parasitics, sdc, constrained,
exceptions and goals. The project's own checks passed as well: the final
layout's six items (SLVT 8.7%, layers up to M7, pins, sliced registers at
0.000 um, utilization 54.96% at placement), the clock script above, the
four-state run and the scan shift simulation on all eight chains.

The chain reorder fix of route4 kept each chain's last flop, but the last
flop of chain 7 also feeds logic, so ``scan_out[7]`` still meets a logic net.
A second ECO round from the same routed database put a buffer at each scan
output whose net has other loads (``scan_out[3]`` and ``[7]``). Its
electrical and slack checks passed, but ``structure`` and ``equiv`` found a
loop through ``scan_out_buffer_3``: the port had moved to a new net, and
the old net, which kept the name ``scan_out[3]``, became the port bit in the
written netlist. That run was stopped, and the first round's database
stands as route5's result (runs/signoff.csv). The edit now leaves the port
on its net and moves the driver and the logic to a new one. It was checked
on an ECO database stopped before detailed routing: the written netlist has
one buffer at each of the two ports, and the sign-off command's
``structure`` check passed on it. It has not run on a routed database, so
``scan_out[7]`` stays listed.

The ``rtl`` check compares the final netlist with the RTL. Of 11,291
registers, 308 next states differ, 144 registers stay unmatched (all in
``u_corr``'s first correlation set and in ``u_satd``'s transform and adder
tree), 14 exist only in the RTL and 198 only in the netlist (for example
``u_corr.cur_abs_h[0][10]``, a bit that the RTL's 8-bit register does not
have). The unpaired registers belong to arrays that Yosys infers as
memories. Their flip-flops reach the netlist named as wide words: the eight
8-bit lanes of ``u_corr.cur_abs_h`` become two words of 32 bits,
``cur_abs_h[0][0..31]`` and ``cur_abs_h[1][0..31]``, so the netlist's
``cur_abs_h[1][0]`` is not the RTL's lane 1, bit 0, and the check pairs the
wrong registers by name.
``equiv`` proves the final netlist equal to the synthesized one, and every
bench run passes on both netlists. Synthesis is to keep one flip-flop name
for each array element; that changes the netlist, so it waits for the next
full run.
