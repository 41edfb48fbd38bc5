M8 mesh, port buffers at placement and chains in tree order
===========================================================

This run took the frozen RTL through every stage with four changes aimed at the misses of run 015, and then ran
``signoff run --only power,ir`` and ``--only slack,electrical`` on its final layout. It was built at eight
threads from the work tree after commit 418f2b8, whose flow changes commits 6c913ad to 2175c98 then took in,
all but the router's repair passes.

* Grid. M8 straps now run across the M9 straps. In the standard-cell rows each one lies midway between two
  rails, 0.14 um wide, so that the stacks from the rails to M9 keep their M8 pads clear of it, one for each net
  every 1.08 um. Over the macros they lie midway between the macros' M4 supply lines, with each macro type's
  own offset and pitch taken from its LEF. The grid generator connected every rail and every macro pin
  (``check_power_grid`` on both nets, 2 of 17,591 stacks lost) and lost no row area. Straps wider than 0.16 um
  between the rails broke the stacks again (PDN-0179), which is what run 008 met with straps over the rails.
* Port buffers. Every port but the clock and the scan enable gets a buffer before the timed placement, and
  the nets between the pins and those buffers are kept from repair. The first try let hold repair turn 265 of
  the buffers into hold cells, which sign-off does not count as buffers, so the buffers keep the size that
  placement repair gives them.
* Repair order. The routing stage repairs slew and load again after setup repair and before hold repair.
* Chains in tree order. In run 015, 3,300 of the 7,510 chain links between flops on different clock leaves
  had hold buffers, and none of the 8,057 links inside one leaf had any. After the tree the chains now visit
  their flops leaf by leaf (1,428 links between leaves, 8 chain buffers removed).

Results::

    OPEN  ir           0 of 2 items passed, 718 s
            fail drop/VDD: 13.892 % (at most 3), 97.2 mV at u_merge_buffer.u_mask.u_macro (96.628, 102.24)
            fail drop/VSS: 11.594 % (at most 3), 81.2 mV at u_merge_buffer.g_data[4].u_data.u_macro (35.284, 102.24)
    FAIL  electrical   13 of 15 items passed    (the two failures are the pending rows, which no longer fail)
    FAIL  slack        42 of 43 items passed    (the failure is the pending row)
            setup/func/SS: 0.031248 ns, rpt0_valid to u_tracker.compare_line[28]$_DFF_P_/D
            hold/func/FF: 0.009803 ns
            port_buffers: 0 ports meet logic with no buffer or pad between

===========================  =====================  =====================
figure                       run 015                run 018
===========================  =====================  =====================
setup slack, func, SS        -3.9 ps                +31.2 ps
hold slack, func, SS / FF    +23.4 / +5.5 ps        +23.1 / +9.8 ps
slew misses, bare ports      41, 37                 0, 0
hold buffers (tree + route)  4,311 + 3,425          3,879 + 2,671
IR drop VDD / VSS            33.2% / 34.0%          13.9% / 11.6%
power, TT                    153.6 mW               153.3 mW
global route after repair    27 gcell edges         24 gcell edges
detailed-route violations    0                      53
===========================  =====================  =====================

The setup miss of run 015 came from two hold buffers (61 and 36 ps) that hold repair had put on the pin net of
``rpt1_addr[24]``, ahead of its fan-out to the intake's skid register and the tracker's compare register. With
the pin nets kept from repair, the hold delay lands behind the port buffer on the skid register's branch
alone, and the report path has 31 ps to spare.

The drop is now worst at the merge macros. Those with one strap of each net across them read 95 to 97 mV
(data 0, 5 and 7 and the mask), and those with a second strap partly across them 20 to 40 mV, while the filter
macros read 6 to 11 mV and the median cell 19 mV. The stacks from the merge macros' M4 pins to M9 had two
columns of cuts, and every cut from V4 to V8 counts 6 to 12 ohms in the analysis. Cells at the west edge of the
north row read up to 91 mV, because the M8 straps of the core stop at the macro grids, so that strip is tied
to the rest only through the centre band.

Detailed routing ended with 53 violations (shorts on M6 and cut spacing on V5 and V6), all in the column at
the east edge of merge macro 6 and in the slot above the merge row, where the global route still overflowed.
The congestion map shows the other overflow along the 3.7 um slot that the mask macro's pins faced. The next
run moves the mask macro to face a channel of 6.2 um, gives the merge macros' stacks every cut that their
crossings hold, doubles the M8 straps (one in every gap between rails) and widens the M9 straps to 2.0 um.
The pending rows for slack and electrical are removed. Not run here: the rest of sign-off, and the own checks.
