Runs route1 and route2: clock tree and first routing
====================================================

Both runs take the floorplan with the macro columns (specification,
Floorplan) from placement into the clock tree. route1 had the RTL of commit
a1e4ee4 without its power-up request fix, route2 the frozen RTL.

route1: SRAM clock pins on the nearest register leaf
----------------------------------------------------

The plan hung each SRAM clock pin on the register tree after the tree was
built. ``post_cts.tcl`` took the leaf net of the ungated tree whose driver
was nearest the pin, but the ungated registers (cost FIFO, sequencer, register
port) sit in the south and east, so the chosen drivers lay 43 to 89 um from
the macros::

    post_cts: u_grad_rows.u_grad_v.u_ram/clk on clknet_leaf_45_clk_regs, driver 82.0 um away
    post_cts: u_row_fetch.u_win_l0.u_ram/clk on clknet_leaf_2_clk_regs, driver 89.2 um away

The SRAMs became the latest sinks, and hold repair after the tree ran out of
buffers with the worst miss at an SRAM write-data pin::

    final |  0 | 10999 | 0 | +4.5% | -59.863 | -30151.568 | u_grad_rows.u_grad_v.u_ram/wd_in[81]
    [ERROR RSZ-0060] Max buffer count reached.

Clock tree trials
-----------------

We then built trees on route1's placed database in scratch sessions and
measured every ``clk`` sink at SS with placement parasitics (clock wires on
M5) and without derates. The builder splits ``clk`` into a tree for the 28
clock gates and the macros and one for the ungated registers, and its latency
pass pads the shorter one. With LVT buffers it padded the register tree by
ten buffers (about 200 ps). The slews on the upper levels were slow (up to
116 ps on a BUFx8 with 19 loads), which made every branch long.

=====  ==========================================================  ==============  =========
trial  settings                                                    insertion, ps   skew, ps
=====  ==========================================================  ==============  =========
e1     LVT BUFx12f, x8, x4f; SRAM pins on the nearest leaf          332 to 460      127.6
e3     as e1, SRAM pins left on the builder's tree                  336 to 436      99.5
e4     as e1, without the latency pass                              208 to 459      251.0
e7     as e3 with SLVT buffers                                      296 to 392      96.6
e8     e7, clusters of at most 12 sinks within 30 um               304 to 376      71.2
e9     as e3 with SLVT BUFx16f, x12f, x6f                           280 to 365      84.7
e10    e9, clusters of 12 within 30 um                              290 to 360      69.5
e11    e10, a buffer every 60 um                                    279 to 347      68.1
e12    e9, clusters of 8 within 20 um                               284 to 369      84.2
=====  ==========================================================  ==============  =========

The flow now uses e11's settings and leaves the SRAM clock pins on the
builder's tree, where their latency (316 to 340 ps in e11) lies inside the
registers' spread.

route2
------

With e11's settings, hold repair after the tree needed 10,460 buffers for
4,929 endpoints, and met every one. Their last loads were 2,437 scan inputs,
725 SRAM write-data pins, 980 flip-flop D pins and 3,167 logic inputs. Most
scan-input misses came from chains stitched by location, which hop between
clock leaves of different gates. A trial that ordered each chain by clock leaf
after the tree cut the hops between leaves from about 5,200 to 1,210 and the
scan inputs with less than 10 ps of hold slack at FF from 898 to 212, so the
flow now does that (``scan_reorder.tcl``) and route3 carries it.

Global routing of route2 ended with no overflow on any layer. The first
pass's usage, against 488 overflow for place1's trial on the old floorplan::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        603654   207754     34.42%       0 /  0 /  0
    M3        835556   279933     33.50%       0 /  0 /  0
    M4        639666   241909     37.82%       0 /  0 /  0
    M5        715506    82005     11.46%       0 /  0 /  0
    M6        547467   150373     27.47%       0 /  0 /  0
    M7        584119     5209      0.89%       0 /  0 /  0

route2's detailed routing was stopped in its second iteration, with 16,411
markers left after the first and 21 GB in use, to leave memory for route3.
route3 differs from route2 only by the chain order after the tree, so route2's
routing result would have decided nothing.

Not checked on route2: detailed routing, extraction and every sign-off check
after it.
