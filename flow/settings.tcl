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
set utilization_band 0.03
set core_margin 2.16
set filter_channel 16.0
set centre_band 50.0
set strip_least 5.0
set merge_channel 8.0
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
set signal_layers {M1 M7}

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
