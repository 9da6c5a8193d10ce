Run route4: the fixed chain reorder, checked at global route
============================================================

route4 starts from route3's placed database, which is the same as a clean
build's, and runs the tree, routing and finish with the chain reorder of
commit ec6a0eb (each chain keeps its last flop, and a bare scan input gets a
buffer). Stages after placement ran at 12 threads.

The tree and hold repair came out as in route3 (8,380 hold buffers after the
tree, hops between clock leaves cut from 5,317 to 1,215). Global routing
again ended with no overflow, with +1.2 ps of setup margin at the flow's own
estimate and 992 hold buffers for 728 endpoints::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        603654   225522     37.36%       0 /  0 /  0
    M4        639666   240442     37.59%       0 /  0 /  0
    M6        547467   138915     25.37%       0 /  0 /  0
    Total    3925968   977468     24.90%       0 /  0 /  0

The netlist does not change after global routing, so the sign-off command's
logic checks were run on the global-route database in place of the final one
(``signoff run --only lock,equiv,gatesim,structure``, with a work folder whose
``6_final.odb`` is a link to ``5_1_grt.odb``):

=========  ===================================================  ===================================
check      route3 (final database)                              route4 (global-route database)
=========  ===================================================  ===================================
equiv      1 of 10,968 registers differs                        every register and output equal
gatesim    9 of 9 runs fail on the final netlist                every run passes on both netlists
structure  two constant outputs not listed                      passes, the two listed
=========  ===================================================  ===================================

Detailed routing of route4 had left 17,880 markers after its first iteration
and 2,206 after its second when the session's time for runs ran out, so route4 has no
final database, and none of the layout, timing, power or IR checks ran on it.
