Integration notes
=================

``bdof_satd`` is handed over as one flat hard block. This note gives what an
integrator needs to place it, feed it and time it at the encoder-core level.
Ports, registers and the behaviour at every port are in the interface
description, and the floorplan and clocking in the specification.

Views
-----

``make views`` builds every view from a clean checkout into build/views/,
from the final database after the ECO round (the flow's ``eco`` variant).

=========================  ===================================================
file                       content
=========================  ===================================================
``bdof_satd.gds``          layout, cells as instances, fill cells in every row
``bdof_satd.lef``          abstract, pins and obstructions up to M7
``bdof_satd_slow.lib``     timing model at SS, 0.63 V, 100 C
``bdof_satd_fast.lib``     timing model at FF
``bdof_satd.v``            final netlist, scan chains stitched
``bdof_satd.spef``         extracted parasitics of the final layout
``bdof_satd_func.sdc``     constraints of the functional mode
``bdof_satd_shift.sdc``    constraints of scan shift
``slice_place.tcl``        the bit-slicing script
``slice_place.rpt``        each sliced register's distance from its site
=========================  ===================================================

Each timing model is written in an OpenROAD session of its own corner, because
with both corners loaded the fast model took the slow clock-to-output delays.
The models leave out the port drivers of the constraints, which would
otherwise be counted into every arc.

Outline and pins
----------------

The die is 257.04 by 130.68 um, with the core 2.16 um inside each edge. Pins
are placed by the floorplan script, and the abstract gives their exact
places.

=================================  ======  =====  ===========================================
pins                               edge    layer  place
=================================  ======  =====  ===========================================
``row_data`` L0 and side fields,   north   M5     up to 80 um west of the window macros
``row_valid``, ``row_ready``
``row_data`` L1 and original row   north   M5     up to 80 um east of the window macros
``cost_*``                         south   M5     20 um at the middle of the edge
``clk``                            east    M6     middle of the edge
resets, ``scan_*``, ``csr_*``,     east    M4     above the east macro column, core-domain
``cfg_clk``                                       pins lowest
=================================  ======  =====  ===========================================

Signal routing stays on M1 to M7. The block's supply mesh is on M8 and M9
(1.6 um straps every 10.8 um, VDD and VSS alternating), and the chip joins it
from above.

Supply
------

The IR-drop figure of the sign-off run assumes that the chip feeds each rail
from bumps at a 50 um pitch over the block, VDD at x = 25 + 50i um and VSS at
x = 50 + 50i um, both at y = 25 + 50j um from the die's lower-left corner, each
bump a 16 um pad that lands on the M9 straps under it. Each strap under a pad
takes three feed points, at the pad's centre line and 6 um either side
(signoff/bdof_satd.bumps.toml, written by scripts/bump_sources.tcl). A pad
pitch or size other than this changes the figure. The power figure counts
2.5 mW for each SRAM.

Clocks
------

``clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other
and each enters on the east edge. The block has its own clock tree from the
``clk`` pin. On the extracted layout of run route3 the tree reached the
registers and SRAMs 279 to 375 ps after the pin at SS and 178 to 279 ps at
FF, against the specification's 350 ps and 80 ps of skew, which one leaf
misses (run record of route3). The neighbours that exchange the row and cost
streams with the block are balanced to the same insertion delay. The port
budgets (450 ps on the row stream, 500 ps on the cost stream and 2.0 ns on
the register port, each way) count from the mean clock arrival at the
block's registers, so the constraints and the timing models give them
against the built tree. ``cfg_clk`` reaches its 122 registers in 63 to 66 ps
at SS.

Resets and power-up
-------------------

Both resets are asynchronous at the pins and synchronized inside, three
cycles each. Each must be low for at least 8 cycles of its own clock with the
clock running. At power-up both clocks must run while both resets are low.
The core ignores register requests while ``cfg_rst_n`` is low and for three
``clk`` cycles after it rises, so the two resets may be released in either
order. The interface description gives what each reset does to the streams
and to an access that meets it.

Scan
----

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
shift on ``clk`` (1,549 or 1,550 flops each) and chain 7 on ``cfg_clk`` (122
flops), both at 100 MHz with ``scan_en`` high and both resets held high. The
chains invert, because ASAP7's scan flop has only an inverted output. The
order of each chain is in the flow's ``scan_chains.txt``, and the project's
scan shift simulation flushes a pattern through every chain of the final
database.
