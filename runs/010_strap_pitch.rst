Strap pitch for the narrow gaps
===============================

The picture of run 009 showed no cells at all in the gap between the two south bank pairs. The netlist of 01:04
is smaller than the one the floorplan was drawn for, so the outline came out narrower (184.5 um of core) and the
two gaps between the bank pairs shrank to 6.5 um, 4.3 um inside the macro keep-outs. With VDD and VSS straps
4.32 um apart (a pitch of 8.64 um) and 1.0 um wide, no pair of straps fits in 4.3 um, and the grid generator
dropped the rows there together with a narrow channel beside the mask macro. The placement then ran on 3% less
row area than the utilization figure assumed, and nothing in the flow said so.

Run 010 sets the strap pitch to 6.48 um, so that a pair needs 4.24 um, and the floorplan now counts the row area
before and after the grid and stops when more than 1% is lost. On the netlist of 01:04, floorplan alone:

========================  ============  ============
figure                    pitch 8.64    pitch 6.48
========================  ============  ============
row segments dropped      426           111
row area lost             3.04%         0.26%
floorplan check           stops         passes
========================  ============  ============

The 111 segments left are the rows of a 1.1 um channel between two merge macros, which no strap can reach at any
pitch. The last placement, on the netlist of 01:16, with the whole flow:

========================  ============
figure                    010
========================  ============
outline                   190.242 x 222.480 um (core 185.922 x 218.160)
start utilization         55.9%
row area lost             0.00%
WNS after repair          +11.3 ps, with the SLVT repair
TNS after repair          0
hold, ideal clocks        -3.2 ps
RVT / LVT / SLVT cells    88.7 / 8.0 / 3.2%
cell area                 9,867 um2
die over 100% routing     1.7% (overflow of 9,203 tracks, most of it on M6)
scan enable tree          801 buffers, at most 32 loads a net
========================  ============

The floorplan check passed (macros, keep-outs, pins by edge, 16 chains of 944 flops, straps on M9 alone). The
densities stayed at 72 to 74% in the south row, the centre band and the north row. Hold is not repaired before
the clock tree, and the ECO room beside the presence decode holds no cells at all.
