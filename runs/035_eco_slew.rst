ECO slew pin: the driver sized up in place
==========================================

Run 034 left the ECO revision with one slew pin over its limit, ``_095218_/B`` at 325.3 ps against 320 ps at
SS in both modes. It is the far load of the base net ``net14666``, which runs from the buffer
``rebuffer14682`` at (145.6, 105.8) um to two AO21 gates at (94.6, 57.2) and (146.3, 59.9). In the base the
net has 114 um of wire. In the ECO its route went around the change in the crowded channel east of the merge
macros and came to 221 um, with the detour on M5. The stage's swap of the driver from BUFx3 LVT to SLVT
brought the pin from 342.1 ps to 325.3 ps, and its own extraction still read 337.5 ps after the swaps::

    Pin                                    Limit    Slew   Slack
    _095218_/B                            320.00  337.52  -17.52 (VIOLATED)

Rerouting the net alone had cleared the pin in run 034, but the router's mend round that followed moved
three other base nets over the limit.

Trial
-----

The driver sits between a DECAPx1 on its left and a DECAPx2 on its right, so a cell of up to 0.648 um fits
at the same origin once the decap on the right is taken out. A script on a copy of run 034's ECO database
replaced the BUFx3 by a BUFx6f SLVT (twice the drive, 0.540 um wide), took out the DECAPx2, refilled the
gap, and tore up and rerouted the driver's two nets. The router closed at 0 violations, ``net14666`` came
back to 111.8 um, and the extracted timing read no pin over a slew or load limit, with setup at +0.7 ps and
hold at +2.5 ps as before. A BUFx8 in the same place, in a second copy, also routed clean and brought the
net back to 111.1 um, but the router moved other nets on its way, and five pins of them then read up to
415 ps. The outcome of a reroute in that channel therefore depends on the router's path and must be judged
on the extracted wires each time.

Fix
---

The ECO stage now does this for every net that is still over a limit after the Vt swaps (ec80829). The
driver, if it is a buffer or an inverter that the stage may change, becomes the narrowest cell of the same
kind and Vt with at least twice its drive, provided that only filler and decaps lie under the wider
footprint. The nets at its pins lose their wires and are routed again, the mend rounds run as after the
first route, and the wires are extracted and reported once more. The base cell keeps its origin and
orientation, so the frozen placement check does not count it as moved. The stage reports the nets over
their limits after this step but does not stop on them, so sign-off's electrical check judges the result.

ECO layout and sign-off
-----------------------

The stage ran on run 034's base database (the clean clone of 363c96b) in a work tree at ec80829. It added
the same 71 cells (61 of the patch, 10 buffers), moved none, swapped Vt on the same 16 cells, and then sized
``rebuffer14682`` up::

    slew on net14666: rebuffer14682 from BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
    router round 1: 1 violations, wires torn up on 2 nets: net10519 net16398
    drivers sized up for slew: 1, nets routed again: _053153_ net14666
    router violations after extraction: 0

An early sign-off of slack and electrical passed both, and asked for the pending slew row to go. The row
was removed, and ``make signoff-eco-parts SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` then gave::

    PASS  frozen       10 of 10 items passed, 468 s
    PASS  equiv        6 of 6 items passed, 914 s
    PASS  electrical   13 of 13 items passed, 938 s
    PASS  slack        42 of 42 items passed, 948 s
    PASS  routing      6 of 6 items passed, 1621 s
    OPEN  ir           0 of 2 items passed, 2234 s
            fail drop/VDD: 13.75 % (at most 3), 96.3 mV at u_merge_buffer.g_data[7].u_data.u_macro
            fail drop/VSS: 11.591 % (at most 3), 81.1 mV at u_merge_buffer.g_data[4].u_data.u_macro
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN iocu_eco (not signed off): 27 passed; open: ir; not applicable: lock, antenna, rebuilt,
    levels, faults, record
    pass  targets    target check passed
    pass  scan       PASS: 16 chains, 15610 flops, lengths 975 to 977, 1177 shifts
    pass  reset      PASS: no control output unknown after reset in netlist

The work tree had no locked limits beside it, so the lock check read N/A there. ``--only lock`` with them
in place passed on the same tree. DRC, LVS, clocks, bench, coverage, mutants and power passed as in run 034.
``make views-eco`` rebuilt the ECO revision's views from this database.

===============================  ==========================  ==========================
figure (ECO revision)            run 034 (87aa402)           run 035 (ec80829)
===============================  ==========================  ==========================
setup slack, func, SS/TT/FF      +6.4 / +105.5 / +157.1 ps   +4.4 / +107.6 / +156.6 ps
hold slack, SS / TT / FF         +28.7 / +13.5 / +2.8 ps     +28.7 / +13.5 / +2.8 ps
port register skew (SS)          47.0 ps                     47.0 ps
slew pins over at SS             1 (325.3 ps)                0 (worst 298.3 ps)
IR drop VDD / VSS                13.75% / 11.59%             13.75% / 11.59%
cells added, moved, resized      71, 0, 8                    71, 0, 8
wire length                      1,174,770 um                1,174,447 um
power, TT                        154.22 mW                   154.22 mW
verdict                          SIGNOFF FAIL (ir, slew)     SIGNOFF OPEN (ir)
===============================  ==========================  ==========================

The worst setup at SS moved from the ECO's own paths back to the base's report intake path
(``rpt0_valid`` to ``u_tracker.compare_line[18]``), 1.4 ps above the base's +3.0 ps. Which of the two
rerouted neighbour nets or the new wire of ``_053153_`` took the 2.0 ps against run 034 was not traced. The
resized count stays at 8 because ``rebuffer14682`` was already one of the eight base cells swapped to
another Vt. The final files were::

    02eebfc37eb580349588493be99660a950d9889c3ea4171ce40d1a4ecd1b5c0f  build/eco/layout/final.def
    8b9f86d575090a4f3304fa5bbc237247b05e4326210f27a759e4faa6f53a731b  build/eco/layout/final.v
