Run place2: placement repair without the largest buffers
=========================================================

The final layout check has missed its utilization item since route6:
55.07% at placement against 54 +- 1, while the floorplan starts at 54.08%.
We listed the instances that placement repair added to route7's global
placement, traced each back to the net that it serves, and found that 595
of the 692 buffers sit in the tree of ``scan_en``::

    [INFO RSZ-0034] Found 57 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0038] Inserted 692 buffers in 43 nets.

    BUFx16f_ASAP7_75t_R   594      all on the scan_en tree
    BUFx12f_ASAP7_75t_R    21

A BUFx16f is 1.188 x 0.27 um, so the tree alone takes 190 um2, 0.60% of the
core. ``scan_en`` is held by case analysis in both modes, so only its slew
and capacitance are judged, and a tree of the largest buffer serves nothing.
The change keeps buffers above x8 out of placement repair
(``flow/scripts/pre_resize.tcl``); the clock tree names its own buffers and
is not affected.

place2 is a scratch run from route7's global placement (the same synthesized
netlist and floorplan) at 3 threads, through placement repair, detailed
placement, the clock tree and global routing with the change.

=========================================  ==================  ==================
figure                                     route7              place2
=========================================  ==================  ==================
buffers of placement repair                692 in 43 nets      660 in 43 nets
on the scan_en tree                        595                 565 (305 BUFx8,
                                                               281 BUFx6f)
utilization at placement                   55.07%              54.75%
hold buffers after the tree                7,260               6,597
clock buffers                              1,119 BUFx16f       1,117 BUFx16f
global route overflow                      0                   0
setup endpoints failing at global route    2 (repaired)        none
hold buffers at global route               717                 707
=========================================  ==================  ==================

Utilization is the final check's sum (every instance over the core area),
taken here by a scratch script on place2's placed database. The hold count
after the tree fell by 663, in register, SRAM and scan paths, not at the
input ports (3,094 there against route7's 3,063). We read that as the
effect of a different legalization rather than of the change itself.

A clean clone of main at commit 2d15499, running the CI's ``make ci`` from
synthesis, placed the same database as place2 (the same SHA-1 of
``3_place.odb``), so the change repeats from a clean build.

Not run: detailed routing, the ECO round and sign-off. The change is in the
flow after release 1.0, so the next clean run is the first to carry it
through sign-off.
