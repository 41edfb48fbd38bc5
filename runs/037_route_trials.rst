Route-stage trials of four netlists
===================================

A release of a write's memory hold at its own launch (2220a00) improved the rate where written lines share
filter sets with reported ones, but its netlist with cefd08d's tracker did not pass the routing stage: 340
gcell edges over at the first global route, against the stage's bound of 100. To find the cause, four
netlists went through the flow to the routing stage, each in its own copy, with the same scripts:

==================================  ============  ===========  =====================  =============
netlist                             cells (syn.)  HPWL placed  first route            die over 100%
==================================  ============  ===========  =====================  =============
99bfe3b (run 036)                   54,345        877,139 um   12 edges, 1.217 M um   9.6%
99bfe3b with cefd08d's tracker      54,546        827,661 um   17 edges, 1.118 M um   7.6%
ee6ddc4 (99bfe3b with the release)  54,602        902,003 um   259 edges, 1.255 M um  11.1%
the release with cefd08d's tracker  54,738        948,574 um   340 edges, 1.337 M um  12.9%
==================================  ============  ===========  =====================  =============

The release adds twelve flags and their logic to the tracker, whose cone sits on the paths that drive the
timing-driven placement. Both netlists with it placed 3 to 8% longer and overflowed at the centre of the
core, (106, 107) and (84, 108) um, on M2. The other two routed, and the second, which is the RTL of cefd08d,
became the base (run 038).

The release is therefore not taken. The bench's extra run ``workload +shared_sets`` measures what it was
for: 2.04 cycles a line at cd9b8b0, and 2.02 with the release, so neither reaches 2.00. It stays a listed
miss.
