Denser mesh and the mask macro facing a wider channel
=====================================================

Run 018 left the drop at 13.9% on VDD and 11.6% on VSS, worst at the merge macros with one strap of each net
across them, and global routing overflowed along the 3.7 um slot that the mask macro's pins faced. This run
tried a denser grid and a new place for the mask macro, from the floorplan, built from the work tree after
commit 418f2b8 with run 018's flow changes, in the build folder at eight threads (route and final stage in a
second folder at six threads, see below):

* M9 straps 2.0 um wide instead of 1.0 (the spacing of 1.24 um keeps the 1.0 um that the rules ask of straps
  that wide), halving their resistance.
* An M8 strap in every gap between rails instead of every second one, each net every 0.54 um.
* The mask macro against the back of data macro 5 at the halos' distance, mirrored, so that its pins face a
  channel of 6.2 um.
* No limit of two cut columns on the merge macros' stacks. This changed nothing, because the stacks keep their
  least width on the layers that they pass, which leaves one cut a layer.

The first global route overflowed on 105 gcell edges, over the 100 that the routing stage lets through, and
the stage stopped. To read the drop anyway, the routing and final stages ran again in a second folder with 150
edges allowed: 62 edges were left after repair, and detailed routing, with its repair passes, ended with no
violation. ``signoff run --only power,ir`` and ``--only slack,electrical`` on that layout::

    OPEN  ir           0 of 2 items passed, 879 s
            fail drop/VDD: 8.3813 % (at most 3), 58.7 mV at u_merge_buffer.g_data[0].u_data.u_macro (18.868, 102.24)
            fail drop/VSS: 7.9384 % (at most 3), 55.6 mV at u_merge_buffer.u_mask.u_macro (95.332, 102.24)
    FAIL  electrical   11 of 13 items passed, 755 s
            fail slew/func/SS: 7 pins over; worst g_bank[3].u_bank.compare_parity_bad[6]$_DFFE_PP_/SI 0.405 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 758 s      (setup +1.3 ps at SS, hold +9.3 ps at FF)

===========================  =====================  =====================
figure                       run 018                run 019
===========================  =====================  =====================
IR drop VDD / VSS            13.9% / 11.6%          8.4% / 7.9%
first global route           72 gcell edges         105 gcell edges
after repair                 24 gcell edges         62 gcell edges
setup slack, SS (sign-off)   +31.2 ps               +1.3 ps
slew misses                  0                      7
hold buffers (tree + route)  3,879 + 2,671          2,027 + 1,850
===========================  =====================  =====================

A third build with run 018's grid and the moved mask macro (build folder, eight threads) had 25 gcell edges over
at the first global route and routed clean, but its setup read -24.3 ps on the global routes against +5.1 ps
in run 018, on the same report paths into the tracker's compare registers. The moved mask macro and the rows
beside it changed the placement of the centre band enough to cost those paths about 30 ps.

The denser grid halves the drop at the worst macros but still misses 3%, costs routing capacity and slew, and
left 1.3 ps of setup. The layout therefore keeps run 018's grid and the mask macro at the die's centre, and
the drop stays in the pending list with this run as its third attempt, after run 008 (M8 over the rails,
which left them unconnected) and run 018. Not run here: the rest of sign-off and the own checks.
