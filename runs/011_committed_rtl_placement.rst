Placement of the committed RTL from a clean clone
=================================================

This run is the layout part of the continuous-integration flow, made from a fresh clone of commit eda1a45 with
an empty build folder: synthesis at SS, floorplan, scan swap, global placement with electrical and setup repair,
then the checks. Its RTL keeps every entry-array read in range, so that at 12 tracker entries the placed netlist
is proved equal to the RTL again (runs 004 to 010 could not be proved at 12 entries).

========================  =======================================================
figure                    011
========================  =======================================================
synthesis                 52,872 cells, 15,305 registers
outline                   die 191.700 x 222.480 um, core 187.380 x 218.160 um
start utilization         55.9%
cells after repair        60,939 (RVT 84.8%, LVT 11.6%, SLVT 3.6%)
setup at SS (ideal clk)   WNS -1.8 ps, TNS -1.8 ps
hold (ideal clock)        worst -0.0 ps (not repaired before the clock tree)
band density              south row 74.0%, centre band 74.0%, north row 68.6%
scan                      16 chains of 956 to 957 flops, shift simulation clean
equivalence               placed netlist against the RTL: proved
========================  =======================================================

The worst setup path runs from ``u_inbound.u_aw_port.head_data[50]`` to ``u_inbound.piece_last[1]`` and arrives
at 930.3 ps, 1.8 ps late, which is inside the 50 ps that this stage allows before the clock tree.

Not settled by this run: the global-route estimate at the end of placement still reports an overflow of 7,617
tracks on 5,745 gcell edges (Max H 7, Max V 4), most of it horizontal in the centre band and the bank channels.
Detailed routing must not start until that is gone, so the band's congestion (design review R9) is the first
work of the routing stage. The ECO room beside the presence decode holds no cells, as intended, but whether
the presence decode sits next to it is not checked.
