First whole sign-off run
========================

This run is ``make signoff`` from a clean clone of commit b8276a4, the frozen RTL with the clock tree,
routing, fill and GDS stages of runs 012 and 013: synthesis, floorplan, scan, placement, clock tree, routing,
final stage and GDS, then ``signoff run signoff/iocu.toml`` in both modes at SS, TT and FF, and the project's
own checks. It took 14 minutes to the GDS and 60 minutes of sign-off at four jobs.

The verdict was ``SIGNOFF FAIL``: 26 checks passed, and ir, electrical and record failed::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 11 pins over; worst _075863_/B1 0.3735 ns (at most 0.32)
            fail port_buffers: 201 ports meet logic with no buffer or pad between: io_araddr[12], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 32.392 % (at most 3), 227 mV at clkbuf_leaf_217_clk (94.338, 6.75)
            fail drop/VSS: 32.974 % (at most 3), 231 mV at rebuffer1116 (99.603, 4.86)
    ERROR record       run: runs/signoff.csv has no row for iocu

===========================  ==================================================
figure                       run 014
===========================  ==================================================
setup slack, func            +6.5 ps SS, +124.7 ps TT, +184.0 ps FF
hold slack, func             +17.2 ps SS, +11.5 ps TT, +6.1 ps FF
port register skew           30.3 ps from the mean (clock check passed)
clock latency, skew          314 ps SS mean arrival, 52.8 ps skew
power (workload, TT)         152.8 mW, of which 133.8 mW in the macros
IR drop                      33.0% VSS, 32.4% VDD
routing, DRC, LVS            clean (DRC: 0 markers beyond the stock blocks')
placed cells                 71,641 (10,871 um2), utilization 86.1% with macros
wire length                  981,646 um, 921,763 vias
===========================  ==================================================

Slack, clocks, routing, DRC, LVS, equivalence of the routed netlist, gate simulation and coverage passed. The
own checks: scan shift through all 16 chains (973 and 974 flops) and the reset simulation of the final netlist
passed, and so did the target check and the feed-point comparison. The floorplan check failed because the
routing stage had removed the placement blockage that keeps room for the next stepping's change, and the clock
check failed on the clock tree stage's placement estimate of the north port registers (+34.6 ps at SS).

Causes and what followed:

* Port buffers. The port registers sit at the pins, but 201 ports still met a gate, or only a hold buffer,
  which sign-off does not count. The routing stage now gives each such port a buffer beside its pin before
  its repairs, so that setup and hold repair see it. A buffer on every port at placement moved the cells so
  far that global routing overflowed by 146 gcell edges, and was dropped.
* Slew. Eleven pins reached 374 ps after extraction against the 320 ps limit, on nets whose routes came out
  longer than their global routes. Repair on the global routes now keeps a margin of 20% on slew and load.
* IR drop. The grid has straps on M9 only, and they run north to south. A strap that no bump covers gets its
  current through the M1 and M2 rails from its neighbours, so the columns between the bump columns (the gaps
  between the bank pairs at x = 90 to 100 um among them) fall to 0.47 V. The feed points model 16 um bumps
  on a 40 um array (scripts/power_sources.py). The fix is a horizontal strap layer that ties the M9 straps
  together (M8, which run 008 could not connect to the rails), and it is open.
* Record. The run had no row to compare against. The next run records one.
* The floorplan check now holds a routed layout to the change's room of its starting floorplan, because the
  routing stage lifts that blockage for the filler (a blockage put back over the filled rows failed the
  placement check), and the clock tree was rebalanced (north port registers +15.7 ps at SS on the placement
  estimate).

Not run here: ``make views`` (built from the same layout afterwards, in two minutes), and no ECO.
