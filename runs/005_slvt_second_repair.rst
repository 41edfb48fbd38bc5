SLVT for the paths that RVT and LVT leave
=========================================

Run 004 placed the netlist of 00:38 with the flow of run 003 and missed by 26.5 ps at 169 endpoints, all of
them the tracker's compare registers reached from the report channels' ``rptN_valid``::

    u_tracker.compare_copies[11]/D  from rpt0_valid  slack -26.5  logic 197.0  buffers 130.4  wire 72.0
      distance 54.3 um, wire length 235 um, 6 gates, 7 buffers

The input budget leaves 385 ps of the period after the port delay, uncertainty and setup. The valid bit fans out
to four copies of the compare line, so the wire is four times the distance, and 200 ps go to buffers and wire.
The setup repair had already sized and rebuilt these cones with RVT and LVT (LVT 15.5% of the cells) and gave up
27.7 ps short.

Run 005 adds a second setup repair that may also use SLVT cells, and runs it only when the first one leaves a
negative slack. It starts from the first repair's result, so only the paths that are still late take SLVT, and
the run stops when the SLVT share passes 25% of the cells (taps left out). The share is written to
``place_vt.rpt`` at every run.

========================  ==================  ==================
figure                    004                 005
========================  ==================  ==================
WNS after repair          -26.5 ps            +25.7 ps
TNS after repair          -2.74 ns            0
hold, ideal clocks        -7.6 ps             -7.4 ps
failing endpoints         169                 0
RVT / LVT / SLVT cells    84.5 / 15.5 / 0%    87.2 / 9.1 / 3.8%
cell area                 9,953 um2           9,908 um2
die over 100% routing     2%                  2%
========================  ==================  ==================

The second repair also gave back LVT cells where slack allowed, so the area fell a little. The limit check was
tried once with a limit of 4% on the result of run 006 (4.7% SLVT) and stopped the run as it should. These
compare paths are as much a matter of the RTL as of the layout: a report channel that enters the oldest-source
choice from its port crosses half the die inside the cycle.
