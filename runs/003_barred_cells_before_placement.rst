Barred cells before the timed placement
=======================================

Once the second global placement was really timed (run 002), it sized and buffered cells itself, before the
flow had set its list of barred cells. It took 936 SLVT cells, scan flops in LVT and SLVT, and the small ``xp``
cells that the flow keeps out. Run 003 sets the list before the first placement, so placement and repair both
keep to RVT and LVT.

========================  ===========  ==========
figure                    002          003
========================  ===========  ==========
WNS before repair         -54.1 ps     -159.4 ps
WNS after repair          +6.9 ps      -13.1 ps
TNS after repair          0            -0.09 ns
hold, ideal clocks        not read     -7.3 ps
failing endpoints         0            13
SLVT cells                936 (1.6%)   0
cell area                 9,642 um2    9,844 um2
========================  ===========  ==========

All 13 failing endpoints are the AW port register of the inbound queue, reached from ``io_awlen`` and
``io_awsize`` through 12 gate levels (305 ps) of burst decoding ahead of the register::

    u_inbound.u_aw_port.head_data[1]/D  from io_awlen[2]  slack -13.1  logic 304.8  buffers 105.4  wire 60.8
      distance 161.9 um, 12 gates, 5 buffers

The register stands at the east edge of the centre band beside the queue that it feeds, 160 um from its pins
on the south edge. The decode should move behind the register, which would let the register stand at its pins.
The placement density stayed at 72 to 75% in all three regions (south row, centre band, north row).
