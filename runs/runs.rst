Runs
====

One line for each run of the flow that decided something. Slack is at the
slow corner in ``func`` (setup) and the fast corner (hold), with ideal
clocks before the clock tree. Overflow is from global routing, the real one
or a trial on the placed database.

========  ==========  =========  ========  ==========  ===============  ==========  ==========  ============  ================
run       stage       WNS (ps)   TNS (ps)  hold (ps)   overflow         DRC         cells       area (um2)    run record
========  ==========  =========  ========  ==========  ===============  ==========  ==========  ============  ================
place0    placement   -56.3      -17,668   -9.5        not run          not run     51,205      not recorded  place0, place1
place1    placement   +95.1      0         -10.3       488 (trial)      not run     50,894      8,015         place0, place1
route1    clock tree  failed     failed    -59.9       not run          not run     not saved   not saved     route2
route2    detailed    +12.0      0         met         0                16,411      62,913      not recorded  route2
          routing
route3    GDS,        +11.7      0         -15.1       0                0           60,598      9,131         route3
          sign-off
route4    detailed    +1.2       0         met         0                2,206       61,063      not recorded  route4
          routing
route5    GDS, ECO,   +9.2       0         +1.0        0                0           61,388      9,252         route5
          sign-off
route6    GDS,        +20.8      0         +0.7        0                0           60,242      9,190         route6
          sign-off
route7    GDS, ECO,   +28.5      0         +8.2        0                0           60,381      9,200         route7
          sign-off
release1  GDS, ECO,   +28.5      0         +8.2        0                0           60,381      9,200         release1
          sign-off
place2    global      met        0         met         0                not run     59,577      not recorded  place2
          routing
cts1      clock tree  +12.1      0         +9.7        not run          not run     59,208      not recorded  cts2
cts2      global      +1.5       0         met         0                not run     59,706      not recorded  cts2
          routing
route8    GDS, ECO,   +18.7      0         +7.1        0                0           59,790      9,060         route8
          sign-off
route9    GDS, ECO,   +23.2      0         +6.5        0                0           60,843      9,139         route9
          sign-off
route10   GDS, ECO,   +20.6      0         +6.6        0                0           60,850      9,139         route10
          sign-off
route11   GDS, ECO,   +20.6      0         +6.6        0                0           60,850      9,139         route11
          sign-off,
          tag v1.1
route12   detailed    +34.4      0         -8.0        0                0           59,060      8,995         route12
          routing;
          ECO
          stopped
route13   GDS, ECO,   +10.6      0         +8.1        0                0           59,881      9,056         route13
          sign-off
          (clocks
          fails)
route14   GDS, ECO,   +32.8      0         +8.7        0                0           59,781      9,048         route14
          sign-off,
          tag v1.2
route15   ECO round   -14.0      not read  -3.1        not read         0           not read    not read      route15
          (stopped)
route16   GDS, ECO,   +31.5      0         +4.2        0                0           59,873      9,041         route16
          sign-off,
          tag v1.3
========  ==========  =========  ========  ==========  ===============  ==========  ==========  ============  ================

Cells are placed standard cells without taps. Hold is before any hold repair
at placement, and after it from the clock tree on. route1 stopped in hold
repair after the tree (RSZ-0060) with 10,999 hold buffers inserted and wrote
no database. route2's figures are from global routing, and its DRC count is
the router's markers after its first iteration, where it was stopped.
route3's slack is sign-off's on the extracted layout, its DRC count the
router's final markers (the kit's deck found none either), and its hold
figure the worst in func; in shift it was -212 ps before the crossing bounds
were added to the shift constraints. route4's slack is the flow's estimate
at global route, and its DRC count the router's markers after its second
iteration, where the run ended. route5's figures are sign-off's on the
extracted layout after its ECO round, in both modes. route6's figures are
sign-off's on the routed database before its ECO round (``-D
variant=base``), since the round's first attempt stopped in detailed
routing. route7's are sign-off's on the final database after its ECO round
(which routed every signal net again), in both modes, and release1, the
clean build of release 1.0, wrote the same final database bit for bit. Area
is the standard cell area of sign-off's placement figures, macros aside;
place1's is the flow's own at placement, and runs without a sign-off run
have none recorded. place2 is a scratch run from route7's global placement
to global routing, whose repair found no setup endpoint failing and met hold
with its 10 ps margin; route7 counted 60,242 cells at the same stage. cts1
and cts2 are scratch runs from route7's placed database with a change to the
clock tree; their slack after the tree is on estimated parasitics, one
corner a session. The figures of route8 to route11 are sign-off's on the
final database after their ECO rounds, in both modes; route11, the clean
build of release 1.1, wrote route10's final database bit for bit. route12
stopped in its ECO round and has no sign-off run: its slack is the round's
own timing on the sign-off extraction of the routed database before the
round's repairs (both corners on the SS SPEF), and its cells and area are
the flow's final report of that database. route13's figures are sign-off's
on the final database after its ECO round, in both modes; its sign-off
failed ``clocks`` on one clock pin slew at TT. route14's figures are
sign-off's on the final database after its ECO round, in both modes; route14
is the clean build of release 1.2. route15 stopped in its ECO round: its
slack is the round's own timing on the sign-off extraction before its
repairs. route16's figures are sign-off's on the final database of its
second ECO round, in both modes; its first round's sign-off failed
``clocks`` on port skew (setup +25.7 ps, hold +2.7 ps there), and route16
is the build of release 1.3.

Records that are not runs of the flow: survivors1 reads the sign-off
command's two analyses of the five mutant survivors, with their
counterexamples, and the project's survivor search on the same five (run
record of survivors1).
