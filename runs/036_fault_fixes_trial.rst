Trial layout of the mended RTL, with a trial ECO
================================================

The RTL of 99bfe3b carries the three base mends of this stepping: the WRAP rules in the configuration
window, the one-beat piece that enters the beat queue behind a beat on the pins, and the filter banks that
take a launch in the cycle after a report's write-back. Synthesis gave 54,345 cells and 15,654 registers,
+5 ps by its layout estimate. ``make gds`` took it to GDS in 8 minutes on 8 threads (the stages are far
quicker on this machine than in run 034's 42 minutes, with the same scripts).

The post-route stage's extraction read setup +5.8 ps and hold +2.4 ps with no pin over a limit, so it
repaired nothing. A whole sign-off of the layout was stopped after its ir check, once the RTL moved on: every
check that had finished passed (slack, electrical, routing, equiv, rtl, gatesim, power and the rest) and ir
read 13.99% on VDD and 13.74% on VSS.

Trial ECO
---------

``make eco`` at 99bfe3b, with the wide-share patch of ba1b559, on that database added 269 cells (231 of the patch) and
moved none. After its Vt swaps on the extracted wires it still read -123.4 ps at SS::

    -123.4  u_memory_issue.head[1] -> u_inbound.config_write_offset[7]   (3 repair buffers, 220 ps)
    -111.9  u_tracker.inv_pending[13] -> u_inbound.config_write_data[1]
    -111.7  u_tracker.head_line[1] -> g_bank[1].u_bank.u_launch_gate (ENA)

Two causes:

* The new register ``config_write_data[1]`` was placed between its inputs and its loads, 42 um from the
  capture enable that it shares with the base's configuration registers. Repair then put three BUFx12f on
  that base net across the core. The stage now places a new flop by the drivers of its inputs alone
  (a9ea92d).
* The fallback's write wait added two AND gates after the last gate of the lookup launch
  (``eco_cell_5``, ``eco_cell_50``). The base now takes the queue head's wait from ``evict_hold`` alone, so
  the fallback only widens register inputs, and a new write's wait with the queue empty is a register-fed
  term (cefd08d).

Not kept: the layout itself, since the RTL changed after it.
