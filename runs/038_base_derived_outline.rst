Base of cefd08d with a derived outline, and its ECO trials
==========================================================

``make gds`` at a9ea92d took the RTL of cefd08d (54,546 cells, 15,654 registers, +7 ps by the synthesis estimate) to GDS
in 8 minutes. The first global route had 17 gcell edges over, 6 after repair, and the post-route stage's
extraction read setup +6.9 ps and hold +2.8 ps with no pin over a limit.

``make signoff-parts SIGNOFF_RECORD=1`` then failed two checks beside the listed ir::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: survivor 19 (all): rtl/iocu_tracker.sv:618: bit 0 of a constant inverted in
                  'launch_op == REPORT_EVICT', in the logic of u_tracker.evict_waits
    FAIL  goals        2 of 3 items passed
            fail die_area_um2: 43106 (at most 43100)
    SIGNOFF FAIL iocu (not signed off): 25 passed; failed: mutants, goals; open: ir

The outline followed the netlist's cell area, and 7 um2 more of cells widened the core by one site, to
193.752 x 222.480 um. The feed-point check failed with it. The core width is now the one frozen with the RTL
(run 039). Mutant 19 sits in the branch of the launch that cefd08d gave its own line: an evict meeting an
empty lookup queue, which the bench's evict-behind-evict case never reaches, since its second evict meets a
queue that is not empty. The same-line run gained a case for it.

ECO trials on this database
---------------------------

In a copy, ``make eco`` with the patch of cefd08d and the flop placement of a9ea92d added 243 cells (217 of
the patch) and moved none. The extracted wires read -117.1 ps at SS before the Vt swaps and +5.1 ps after
112 of them, with hold at +2.5 ps at FF. One net stayed over its limit: a W data flop's output, which the
patch's new mux for the configuration bit loads 93 um away, read 338.8 ps into a repair buffer, and the stage
could not change a register. With the register allowed the same SLVT swap as other drivers (5cb627c), the
second trial left no net over, at the same setup and hold.
