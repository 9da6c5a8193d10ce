Run route15: clean build of the register port change, stopped in the ECO round
==============================================================================

route15 is a clean clone of commit 64455d5 (the register port carries out
no access during a core reset and keeps the acknowledge level of an access
carried out before the reset through it) built at the Makefile's 12
threads with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
from synthesis on. It ran 74 minutes and stopped in the ECO round.

Placement to the routed database
--------------------------------

* The placed database passes ``scripts/check_floorplan.tcl`` (71 items),
  ``scripts/check_placed.tcl`` and ``signoff run --early`` (the checks of
  ``make ci`` after placement).
* Detailed routing took 35 min 42 s (2,142 s); router markers after each
  pass: 15,858, 1,976, 1,199, 17, 2, 2, 0.

ECO round
---------

On the sign-off extraction of the routed database the round read setup
-14.0 ps at SS and hold -3.1 ps at FF before its repairs (route14: +28.1
and -0.3 ps), and no net over its slew limit. Hold repair put in 305
buffers. Setup repair reached +7.5 ps by four resizes and then stopped the
round in its first buffering move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6889/Y' and net 'net6888' at grid (157605, 33915): found route to 2 pins, expected 48

The net's driver is a placement buffer that no earlier step of the round
had touched: the round's incremental global route holds no full route of
the routed nets. Commit 85527f3 keeps the round's setup repair to resizing
and threshold swaps. That round was started again on route15's routed
database: from the same -14.0 ps, hold repair again put in 305 buffers,
setup repair resized 17 cells and ended at +26.2 ps on the round's
estimate, and 373 instances were new or resized. The round was stopped in
its detailed routing at the end of the session, so no ECO result, sign-off
figure or view of this RTL exists yet.

Setup before the round
----------------------

Read afterwards on route15's routed database with its sign-off SPEF
(OpenSTA at SS alone, the flow's constraints): the one failing endpoint
is ``u_corr.sgx2[12]`` at -14.0 ps; the next are ``u_corr.sgx2[13]``
(+1.8), ``u_corr.sgydi[16]`` (+4.5) and ``u_corr.sgy2[11]`` (+7.4). The
worst path starts at ``u_corr.row_close``, as route14's did. Placement's
repair hung that register's loads on three buffers in series:
``place6891`` (BUFx2, 7 loads, 95 ps output slew), ``place6890`` (BUFx5,
49 loads, 95 ps) and ``place6889`` (BUFx5, 48 loads), and the NAND2x2
behind ``place6890`` takes 123 ps at a 140 ps input slew. From the
register's clock pin to the endpoint the path takes 895.6 ps, and its
endpoint's setup time is 39.6 ps at a 110 ps data slew (the last stage is
a placement BUFx2 driving 15.6 fF). route14's worst path on its final
database (to ``u_corr.sgydi[16]``, runs/route14_paths.txt) took 849.4 ps,
with the register driving one BUFx5 with 15 loads (43 ps), and a 24.9 ps
setup time. The clock does not explain the loss: launch at 342.7 ps and
capture at 294.0 ps after the period give this path 48.7 ps against it,
route14's 62.9 ps. ``place6889``'s output is the net on which the first
round stopped (RSZ-0074): the round's buffering move was on this chain.
The loss comes from placement's buffering of one high-fanout register and
the weak buffer at the endpoint.

Not run
-------

* The ECO round with the change of 85527f3, the views, the sign-off run
  and the project's checks after the round.
