# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_lane RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_bank RM_IHPSG13_2P_256x32_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_lane.lef \
    $sram_dir/lef/$sram_bank.lef]

set gds_files [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/$sram_lane.gds \
    $sram_dir/gds/$sram_bank.gds]
# The memories' GDS holds empty placeholders of the bit cell kit.
set gds_allowed_empty {^RM_IHPSG13_\dP_BITKIT_16x2_}

set slow_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_lane}_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_bank}_slow_1p08V_125C.lib]

set typ_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_lane}_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_bank}_typ_1p20V_25C.lib]

set fast_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_lane}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${sram_bank}_fast_1p32V_m55C.lib]

# Cells the repairs must not pick
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set decap_cells {sg13g2_decap_4 sg13g2_decap_8}

# Floorplan
# The outline is given in rows, derived in the specification from the
# routed cell area of the frozen netlist: 459 rows put the base near 60%
# and the revision, 6% lower, near 66%. The cell area below is the routed
# figure that the derivation uses, and only the floorplan's report reads it.
set core_rows 459
set std_cell_area_um2 1.790e6
set site_name CoreSite
set die_aspect 1.5
set strip_share 0.06
# Margins keep the core on the site and row grid.
set core_margin_x 10.08
set core_margin_y 11.34
set spine_width 200.0
set corridor_width 100.0
set channel_min_height 120.0
# Channel heights follow the cells that each channel holds, traced from
# their registers in the first full pass. The peak finder and the centroid
# give channel 2 twice the cells of channel 1 or 3.
set channel_shares {0.26 0.50 0.24}
set halo_pin_side 10.0
set halo_other_sides 5.0
# Lane 2k+j is g_pair[k].g_lane[j], bank k is g_pair[k].u_bank.
set lane_name_pattern {pair[^0-9]*([0-9]+)[^0-9]*lane[^0-9]*([0-9]+)}
set bank_name_pattern {pair[^0-9]*([0-9]+)[^0-9.]*\.u_bank}
set pin_pitch_horizontal 2.52
set pin_pitch_vertical 1.92
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set supply_volts 1.2
set ir_drop_limit 0.03
# The estimate takes every memory at one access a cycle (about 160 mW at
# the typical corner) and about as much again for logic and clocks. Current
# near the memories and the clock trunk is taken at twice the average.
set power_estimate_mw 300.0
set power_hot_spot 2.0
set rail_width 0.44
set top_strap_width 5.0
set sram_strap_width 3.0
set sram_strap_pitch 40.0

# Options of the router in use, from the tools' make include
set tree_tool_options [expr {[info exists ::env(TREE_TOOL_OPTIONS)] ? $::env(TREE_TOOL_OPTIONS) : {}}]
set repair_tool_options [expr {[info exists ::env(REPAIR_TOOL_OPTIONS)] ? $::env(REPAIR_TOOL_OPTIONS) : {}}]

# Placement
set place_density 0.70
# Read registers stand this far outside their memory's data pins, beyond
# the halo on the pin side.
set read_register_gap 14.0
# Repairs keep some of each slew and load limit in hand for the wires that
# detailed routing lengthens and for sign-off's worst-case extraction.
set slew_margin 20
set cap_margin 30

# Spare cells
# Spares take at most 0.6 point of utilization. Strong groups stand about
# every 200 um along the spine, general groups at steps of at least 250 um
# along the channels, and three groups' area is held back for the cells
# that those lines leave out of reach. The rest of the budget goes to the
# farthest cells while they lie over spare_reach_floor from a group. Every
# cell must then lie within spare_reach of a group's centre, 20 um inside
# the rule's 350 um for what the tree and the repairs add.
set spare_budget_points 0.6
set spare_spine_step 240.0
set spare_channel_step 250.0
set spare_reserve 3
set spare_reach 330.0
set spare_reach_floor 150.0
set spare_line_offset 20.0
set spare_pin_front 40.0

# Clock tree
# The tree is built of the two largest buffers, whose delay changes least
# with load. The smaller ones are slower by their own delay, and a tree
# with inverters missed the slew limit at the clock gates' outputs.
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# Liberty allows a fanout of 8, clock nets included.
set clock_cluster_size 8
# Leaf clusters may span 200 um. Each region's tree stays inside a zone
# that no band crosses, so a leaf never reaches across one, and leaves of
# 200 um need about 950 fewer buffers than leaves of 100 um for 0.07 ns
# less insertion (run 45).
set clock_cluster_diameter 200.0
# Each region of the tree holds about this many registers, so that the
# tree under its tap is four or five levels deep and spans at most about
# 500 um (see the specification's clock tree).
set clock_region_sinks 700
# A spare gate takes its clock from the nearest free leaf of its region's
# tree; one further than the leaf clusters' diameter is reported.
set spare_leaf_reach 200.0
# A gate whose registers lie along the spine gets a copy for each part of
# about this height (see gate_copies.tcl).
set spine_copy_span 600.0
# The trunk's buffers stand at most this far apart along their lines. A
# stage of sg13g2_buf_16 costs about 0.13 ns at the slow corner before its
# wire, so long stages keep the trunk short, and 700 um of wire keeps its
# edges within the clock slew aim.
set trunk_step 700.0
# A region whose registers arrive early gets one sg13g2_buf_8 ahead of its
# tap for about this much of the difference.
set clock_pad_delay 0.10
# Clock nets are mended on the global routes where their edges pass the
# aim, which leaves room below the constraints' clock-path limit for
# detailed routes and extraction, and in the ECO where they pass the limit.
set clock_slew_aim 0.130
set clock_slew_limit 0.150
# The ECO splits a clock net from 145 ps on its own reading: sign-off read
# 150.1 ps at a tree buffer's input that the ECO had left at 150 ps.
set clock_slew_split 0.145
# Each memory's clock leads its registers by this much at the slow corner.
# The lead shrinks to about 0.42 of that at the fast corner, where it must
# cover the macros' input hold (up to 0.45 ns) less the fastest path into
# them (about 0.14 ns), which asks for at least 0.75 ns here. The read path
# gains the lead, and the paths into the memories lose it (see the
# specification's clock section).
set sram_clock_lead 1.0
# A memory's gate takes its clock straight from a trunk, pad or tap net
# whose driver stands this near. From one up to sram_feed_reach away in its
# own zone it takes it through a buffer of its own, about sram_feed_delay
# long, since the long wire would slow the net's other loads past the slew
# limit. Feeds of up to 1,100 um reached 166 ps at the gate and kept only
# 0.29 ns of the lead at the fast corner (run 46).
set sram_tap_reach 300.0
set sram_feed_reach 600.0
set sram_feed_delay 0.15
# A memory's gate delays its clock by about this much at the slow corner.
set sram_gate_delay 0.25
# Repairs aim past zero slack, because detailed routes and extraction
# took 0.2 to 0.4 ns from the slack of the global routes.
set setup_margin 0.3
# Hold is repaired with a small margin only, because the ECO's last reading
# matches sign-off's and repairs what the earlier estimates leave.
set hold_margin 0.03

# Routing
set routing_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp

# ECO on the routes
# Sign-off times the slow corner at the kit's maximum capacitance and the
# fast corner at its minimum, 12% over and under what extraction gives, so
# the ECO scales its extraction alike. It extracts as sign-off does, and its
# readings then lay within 12 ps of sign-off's on the 100 worst endpoints of
# each corner (base level of run 5). The release holds setup at the slow
# corner to setup_target, so a round counts as met only there, and the
# repairs aim 0.05 ns past it.
set corner_cap_scale {slow 1.12 fast 0.88}
set setup_target 0.15
set eco_setup_margin 0.20
# The ECO's first round takes out a hold buffer whose path keeps this much
# hold slack without it, at both corners on the extracted routes: the
# repairs of the earlier stages, on estimated wires and a tree not yet
# mended, leave most of them with more slack than their own delay.
set hold_trim_spare 0.10
# Rounds of the ECO at most; clock splits and their routes settle in six to
# eight.
set eco_rounds 8
# The ECO repairs slew and load with small margins only, for the same
# reason. With the stages' margins it buffered some 250 routed nets a round
# that met the data-path slew limit, and the new buffers cost long paths
# more than the round could win back.
set eco_slew_margin 5
set eco_cap_margin 10
