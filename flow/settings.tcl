# Layout settings, by stage of the flow

# design
set top_module iocu
set site_name asap7sc7p5t
set filter_master fakeram7_256x256
set merge_master fakeregfile_64x64

# Filter macros are told apart by the bank number in their instance names, and the two macros of a bank by
# name order. Merge macros: the data macro number, or the mask macro.
set filter_bank_regexp {g_bank\[(\d)\]}
set merge_data_regexp {g_data\[(\d)\]}
set merge_mask_regexp {u_mask\.}

# outline
set core_utilization 0.56
# The outline was sized at 56% for the netlist frozen with the RTL, and stays. The per-set full flags of filter
# control, a later mend of the RTL, added about 900 um2 of cells and raised the start to 62%. The band admits
# that, and still stops a netlist that grows further.
set utilization_band 0.07
# core width of the outline frozen with the RTL (die 193.698 x 222.480 um)
set frozen_core_width 189.378
set core_margin 2.16
set filter_channel 16.0
set centre_band 50.0
set strip_least 5.0
set merge_channel 8.0
# Data macro 6 faces east, away from its pair's channel. Facing west, its registers did not fit in the channel
# beside those of data macro 2 and stood east of it, and their wires crossed it on M6, the only horizontal layer
# over a macro, together with the update bus to the east ports (run 030).
set merge_east_facing {6}
set macro_halo 1.08

# scan
set scan_master SDFHx1
set scan_swap_masters {DFFHQNx1 DFFHQNx2 DFFHQNx3}
set scan_keep_masters {DFFASRHQNx1}
set scan_chains 16
set scan_chain_tolerance 0.05

# pins
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_length 0.4
set pin_corner_keepout 6.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_rule 30

# power grid
set rail_width 0.018
set strap_width 1.0
set strap_pitch 6.48
set grid_row_loss 0.01
set strap_layer M9
set mesh_layer M8
set mesh_width 0.14
set mesh_pitch 1.08
set filter_mesh_width 0.14
set merge_mesh_width 0.3
set mesh_cut_pitch 0.114
set signal_layers {M1 M7}
set macro_grid_halo 0.01
# Ring wires of 0.5 um or more would need 0.5 um to every long parallel wire on M8 and M9, so the ring stays
# just under that width. The drop analysis puts a node every 0.8 um along a strap, counted from its south end,
# and joins the strap over a merge macro to the mesh beside it only where those nodes line up. The straps run out
# to the ring, so the offset puts their ends 1.6 um beyond the old ones, which leaves every node where it was.
# With the ends 1.45 um out, the joins at the south edges of the merge macros were lost, and the macros read
# 9 mV more on VSS.
set ring_width 0.48
set ring_spacing 0.2
set ring_offset 0.449

# room for the wide-share change beside the presence decode
set eco_cells 300
set eco_room_density 0.40

# placement
# Repair takes the cells that synthesis may use. SLVT is left to a second repair of the paths that still miss.
set place_density 0.68
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL TAPCELL*}
set critical_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TAPCELL*}
set slvt_share_limit 0.25
set max_fanout 32
set port_buffer_cell BUFx2_ASAP7_75t_R
# East of the pin channel of merge data macros 2 and 6, the update bus to the east ports crosses data macro 6 on M6
# and the rows above and below it. With the fixed tracker (run 028) the first global route overflowed only there,
# on 65 gcell edges between x 120 and 140 um, and detailed routing left 200 to 260 violations, most of them M6
# shorts. This region, in um, keeps its cells to 60% through placement, so that their own wires leave the bus room.
set east_bus_region {118.0 80.0 140.0 136.3}
set east_bus_density 0.60

# clock tree
# Clock wires are estimated on M5 instead of the platform's average, which is nearly three times as resistive.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set port_skew_limit 30

# The macros are clocked this far ahead of their input registers at SS, so that skew covers most of their 50 ps
# input hold. At FF the lead shrinks to about 60%. The read addresses of the merge macros are the tightest paths
# that pay for it, and with this lead they keep about 15 ps of setup slack at SS after repair. The paths out of
# the macros keep over 430 ps.
set macro_clock_lead 60
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_branch_buffer BUFx8_ASAP7_75t_L

# The clock pins of the north filter macros face the north edge, and the nearest tree nets that are early enough
# for them lie about 100 um away.
set macro_clock_reach 110

# Hold is repaired to a margin, because the routed clock and data wires will differ from the placement estimate.
# The tree builder expects routing to add up to 27 ps of skew at worst, which few short paths see in full, and
# the routing stage repairs what is left.
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# Setup is repaired on the global routes only to within this margin, in ps, and the stage after routing repairs
# it on the extracted wires. Repaired to 0, the fixed tracker's layout started at -160 ps on detoured global
# routes and took 2,276 buffers, and the gcells over capacity rose from 65 to 251 (run 028). At -30 ps the
# extracted wires still read -30 ps, and the stage after routing then rerouted 2,518 nets.
set route_setup_margin -10
# Hold on the global routes is repaired to zero, less a hair. At any margin of zero or more the repair also pads
# every end that meets hold narrowly, and in run 030 it found no end below zero and still added 2,182 buffers.
# Their placement and the reroute of their nets then cost the repaired setup paths about 100 ps in detours. The
# clock's hold uncertainty of 8 ps already stands for coupling and variation. The stage after routing repairs
# any end that misses hold on the extracted wires.
set route_hold_margin -0.01
# Only M2 and M3 keep tracks in reserve, for the vias down to the cells' pins. Above them the global router may
# fill every track. Over the filter macros, which block M1 to M4, M6 is the only horizontal layer left, and the
# wires that cross a macro there run straight over it without a via.
set bottom_signal_layer M2
set bottom_clock_layer M4
set routing_adjustments {M2-M3 0.20 M4-M7 0.0}
set congestion_iterations 100

# M2 stays one or two tracks short on 40 to 101 gcell edges after the clock tree, and on up to 125 after repair.
# They lie in the via stack columns of the M9 straps over and above the merge data macros, and in the slots between
# the filter macros and the merge macros. Each of them still has free tracks inside the M2 reserve, and detailed
# routing closes them, so up to 150 are let through.
set overflow_edges_allowed 150
# Passes of the detailed router with other seeds, after its own iterations stop with violations left
set repair_passes 2

# decaps and filler
# Filler must match the implant of the cells beside it, so each threshold voltage has its own set.
set decap_cells {}
set filler_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# repair after routing
# Extraction takes each cut layer's resistance in ohms, the platform's figures for the routing estimate.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# Setup is repaired to a margin on the extracted wires. The ECO loads base nets on the tracker's allocation and
# the lookup launch, and on a base that kept 7 ps there the ECO stage ended at -23.8 ps with every gate on those
# paths SLVT but for two inverters that had no room to grow (run 043), so the base keeps 20 ps in hand. The ECO
# stage repairs its own change to a small margin, because the routes of the repaired nets change again.
set post_route_setup_margin 20
set eco_setup_margin 5
# Hold was repaired to its margin at routing, so where the extracted wires break it, it is repaired to a small
# margin only. With the routing margin of 10 ps, the repair added 456 buffers to a layout that met hold.
set post_route_hold_margin 2
# Port budgets count from the mean clock arrival, taken late at the reference register, while a capturing
# register's clock is taken early, and the 5% derates on some 350 ps of tree cost every input path about 35 ps
# at SS that no common clock path gives back. The report channels' inputs run furthest, to the tracker's compare
# registers, and missed setup by up to 32 ps once extracted, while those registers' own paths keep over 80 ps
# (run 030). Their clocks get one buffer, which clocked most of them about 28 ps after the mean at SS.
# Two buffers put them 52 ps after it.
set late_input_registers {u_tracker.compare_copies(* u_tracker.compare_line(* u_tracker.chosen(*}
set late_input_clock_cells {BUFx4_ASAP7_75t_L}
# A leaf whose registers already come late keeps its clock. Sign-off allows port registers 5% of the period
# from the mean, and the buffer added 31 ps at SS to a register 27.7 ps after the mean, which then stood at
# 58.7 ps (run 032). A buffered leaf's latest register may come at most 42 ps after the mean: with 46 ps the
# routed tree of run 043 put u_tracker.compare_line[25] 51.0 ps after it, and 19 registers over 50 ps.
set late_input_clock_limit 42
set late_input_clock_delay 31
# bound in seconds on each call of the detailed router after the repair
set post_route_seconds 600
# bound in seconds on all the routing of the router's own repair loop
set post_route_loop_seconds 2400
