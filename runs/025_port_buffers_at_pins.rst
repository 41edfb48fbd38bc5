Port buffers at their pins, and repair after routing
====================================================

Run 023 missed setup by 1.1 ps on ``rpt1_valid`` into the tracker's compare registers, and slew on 8 pins. The
path report on the extracted layout of run 023 showed the cause of the setup miss at the pin: the port buffer
``input503`` sat at (128.6, 117.5) um, 128 um from its pin on the west edge, because the timed placement had
moved it next to its logic. The net between pin and buffer is kept from repair, so that whole wire ran on the
chip's driver::

     1   25.7  156.0   52.3  931.8 v rpt1_valid (in)
     2    2.0   20.8   74.4 1006.2 v input503/Y (BUFx3_ASAP7_75t_SL)

Placement now sets every port buffer beside its pin and holds it there through the timed placement, and the
legalizer then moves it only onto the nearest free site (20 um at most). A new stage after routing extracts
the routed wires as sign-off does (the platform's cut resistances), repairs slew and load, setup to a 5 ps
margin and hold where it fails, and routes the changed nets again. This run built both changes on the frozen
RTL's netlist at eight threads in a scratch folder, with the flow files of commit 80008f3 except for the
post-route stage's last form (see below).

===============================  ==================  ==================
figure                           run 023             run 025
===============================  ==================  ==================
placement, worst setup slack     +6.0 ps             +8.6 ps
hold buffers at the tree         2,370               1,800
first global route               25 gcell edges      88 gcell edges
after repair                     24 gcell edges      64 gcell edges
hold buffers at routing          2,378               1,701
setup at SS, global routes       -24.3 ps            -47.4 ps
setup at SS, extracted wires     -3.3 ps             +12.7 ps
slew pins, extracted wires       12                  22 (worst 424 ps)
===============================  ==================  ==================

The extracted figures are the stage's own, read before its repair (``post_route_before_*`` reports). On run
023's layout the same extraction read -3.3 ps where sign-off read -1.1 ps, so the stage is the stricter of the
two. The global-route estimate is pessimistic by 20 to 60 ps on these paths, so setup is judged on the
extracted wires. The slew pins are long nets, among them scan links between banks, whose extracted slew is up
to a third above the global-route estimate that the routing stage repaired with a 20% margin.

The stage's first try repaired 22 slew nets (20 cells resized, 22 buffers) and padded 33 hold endpoints that
already met hold by 7.9 ps. The router then left two M6 shorts at x = 130 um, in the via stack column of an M9
strap above merge data macro 6, after 877 s, and extraction stopped on them (RCX-0577). A second try with the
router's seeded passes was stopped after 25 minutes in the first call. The committed stage repairs hold only
where it fails, so only the slew repairs reach the router, bounds each router call to 600 s and then runs the
seeded passes; that form is first run in the release run that follows.

The first global route overflows on more edges than run 023 (88 against 25, still under the 100 let through),
because the logic next to the port buffers now lies nearer the edges. Not run here: sign-off.
