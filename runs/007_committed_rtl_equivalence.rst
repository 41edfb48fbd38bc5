Placed netlist against the RTL
==============================

The placed netlist with its stitched chains (``place.v``) is proved against the RTL in functional mode by the
equivalence check that tools/ provides for the layout: ``scan_en`` is held at 0 and the scan outputs are taken
off both sides. Repair rebuilds cones of logic, which could make the proof slow, so the first proof was run on
the committed RTL, whose own synthesized netlist is proved equal to it.

Run 007 synthesized the RTL of commit e02531b and placed it with the flow of run 006. Its first setup repair
left -90.1 ps (the merge buffer's read address, 578 endpoints) and the SLVT repair closed it.

========================  ==============
figure                    007
========================  ==============
WNS before repair         -320.5 ps
WNS after repair          +51.4 ps
TNS after repair          0
hold, ideal clocks        -6.9 ps
SLVT cells                6,050 (9.4%)
cell area                 10,302 um2
die over 100% routing     3%
equivalence               proved, in 29 s
========================  ==============

The proof took half a minute with every cone that repair rebuilt, so the flow keeps repair's full set of moves
and does not restrict it to sizing and buffering.

The same check on the placed netlists of 00:38 and 01:16 (run 010) ended with no proof either way, about 220 to
290 registers of the RTL being left without a partner. The check of the synthesized netlists of those RTL
states, and of the RTL of 00:59, ended the same way before any layout, so the cause lies between the RTL and
synthesis, not in the placement. The placed netlist of run 010 can be proved once its synthesized netlist is.

Note that the check reads the RTL as it stands when the proof starts, so a netlist built from older RTL is
compared with the wrong reference. The proofs here used copies of the RTL taken at synthesis.
