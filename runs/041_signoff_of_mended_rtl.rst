Sign-off of the mended RTL, both revisions
==========================================

The base of run 041 is run 040's routed database taken through the post-route stage of 584f845, which reads
the constraints again after each extraction. On the extracted wires the stage now read hold at -2.7 ps at SS
before its rounds and +3.3 ps after them. ``make signoff-parts SIGNOFF_RECORD=1`` at 5514dd2::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed        (26 of 30, 19 of 20 in control logic)
    PASS  goals        3 of 3 items passed        (die 43,093.9 um2)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.784 % (at most 3), 96.5 mV at u_merge_buffer.g_data[5].u_data.u_macro
            fail drop/VSS: 11.624 % (at most 3), 81.4 mV at u_merge_buffer.g_data[4].u_data.u_macro
    figures: ... power_mw=156.08 period_ns=1 setup_slack_ns=0.029937 hold_slack_ns=0.002268 ...
    SIGNOFF OPEN iocu (not signed off): 27 passed; open: ir

Every own check passed: floorplan, targets (SLVT 5.2%, start utilization 55.9%), scan shift through 16
chains of 978 and 979 flops, reset, clock and feed points.

==========================  ===========================  ===========================
figure                      run 034 (release 1.0)        run 041
==========================  ===========================  ===========================
setup at SS, TT, FF         +3.0, +107.1, +155.9 ps      +29.9, +146.5, +203.5 ps
hold at SS, TT, FF          +28.6, +13.5, +2.8 ps        +5.3, +7.9, +2.3 ps
port skew at SS             47.1 ps                      47.1 ps
IR drop VDD, VSS            13.75%, 11.59%               13.78%, 11.62%
power at TT                 154.2 mW                     156.1 mW
cells at synthesis          54,826                       54,501
wire length                 1,170,130 um                 1,036,672 um
==========================  ===========================  ===========================

ECO revision
------------

``make eco`` at a005eb9 on that database took a patch of 161 cells (proved equal to the patched synthesis at
all 21,101 points), added 167 cells and moved none. On the extracted wires it read -189.1 ps at SS before the
Vt swaps and +5.4 ps after 85 of them, with hold at +2.4 ps and no net over a limit.

Two earlier ECO layouts on the same base did not stand. With the patch of 5514dd2 the netlist held two
registers named ``write_wait``: the base's flop with its input tied low, which the patch leaves behind, and the
patched synthesis's, built with a reset. ``make signoff-eco-parts`` failed::

    FAIL  frozen       9 of 10 items passed
            fail clock_tree: 1 changes: u_tracker.write_wait$_SDFF_PP0_ (added)
    FAIL  rtl          5 of 6 items passed
            fail registers: 174 of 15657 registers' next states differ from the RTL: u_tracker.write_wait, ...
            note: 1 registers of the final netlist have no partner: u_tracker.write_wait

A register of its own for the wait (d723552) paired every register, but its OR on the launch read -113.4 ps
after the swaps. The patch of a005eb9 reuses ``write_wait`` again, the stage renames the base's flop to
``write_wait_unused``, and the frozen table lists the new flop. ``make signoff-eco-parts SIGNOFF_RECORD=1``::

    PASS  frozen       10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed      (setup +21.8 ps at SS, hold +2.3 ps at FF)
    PASS  electrical   13 of 13 items passed      (worst slew 301.9 ps at SS)
    PASS  goals        5 of 5 items passed        (cells_added 168, cells_moved 0)
    PASS  mutants      2 of 2 items passed        (26 of 30, 19 of 20 in control logic)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.962 % (at most 3), 97.7 mV at macro_branch17986
            fail drop/VSS: 11.628 % (at most 3), 81.4 mV at u_merge_buffer.g_data[4].u_data.u_macro
    SIGNOFF OPEN iocu_eco (not signed off): 28 passed; open: ir

The own checks passed: scan shift through 16 chains of 978 and 979 flops (15,656), reset and targets. The
hand-off views of both revisions were built from these databases, one session a corner.
