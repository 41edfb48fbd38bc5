Ports in the placement
======================

Run 001 placed the netlist of 00:23 with the flow as committed and missed by 33.7 ps. Every failing endpoint
was a port register or a register right behind one: ``io_awlen`` into the AW port register of the inbound
queue, and ``rpt1_valid`` to ``rpt3_valid`` into the tracker's compare registers. The registers lay 155 to 170 um
from their pins, which is most of the die, although the AW port register has its pins on the south edge.

Both global placements ran with ``-skip_io``. That leaves the ports out of the wire length, so no cell is drawn
towards its pin, and it also turns the timing and routability weights of the second placement off, so the
"timing-driven" placement was not timed at all. The ports are fixed by the floorplan, so the option is not
needed. Run 002 drops it from both placements. The same run lifts the case analysis on ``scan_en`` while the
electrical repair runs, so the enable gets a buffer tree (993 buffers and inverters, largest fanout 32 at that
time) in place of one net with 14,810 loads.

========================  ===========  ==========
figure                    001          002
========================  ===========  ==========
WNS before repair         -592.5 ps    -54.1 ps
WNS after repair          -33.7 ps     +6.9 ps
TNS after repair          -1.70 ns     0
failing endpoints         138          0
cell area                 9,752 um2    9,642 um2
die over 100% routing     2%           2%
========================  ===========  ==========

The worst path of run 001, from the report of failing paths::

    u_inbound.u_aw_port.head_data[1]/D  from io_awlen[0]  slack -33.7  logic 332.5  buffers 104.9  wire 54.1
      distance 168.6 um, 11 gates, 5 buffers
    u_tracker.compare_line[16]/D        from rpt3_valid   slack -33.5  logic 255.4  buffers 63.3   wire 78.0
      distance 154.8 um, 8 gates, 2 buffers

Run 002 also showed 936 SLVT cells (1.6%) and scan flops of every threshold voltage, which synthesis never
writes. The timed placement sizes cells, and the flow set its barred cells only after it. Run 003 takes that up.
