# KIT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set fifo_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set table_macro RM_IHPSG13_1P_512x32_c2_bm_bist

# The SRAM views have no fast corner at -40 C, so their -55 C view stands in.
set corner_names {slow fast}
set cell_lib(slow) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $fifo_macro $table_macro] {
    set macro_lef($macro) $kit_ref/sg13g2_sram/lef/$macro.lef
    set macro_lib($macro,slow) $kit_ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    set macro_lib($macro,fast) $kit_ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

set thread_count 8

# SYNTHESIS
set top coyote_rdo
set clock_period_ps 8510
set kept_modules {tmr_register reset_sync}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set die_width 3078.0                 ;# 56% at SKID_DEPTH 1, 3:1
set die_height 1026.0
set core_margin_x 10.08              ;# 21 sites
set core_margin_y 11.34              ;# 3 rows
set fifo_channel 60.0                ;# controller and DOUT capture rows under each FIFO
set table_centres {0.3 0.7}          ;# fractions of the die width
set table_top_gap 350.0              ;# receiver and group bands above the tables
set table_corridor 60.0              ;# least gap from a table to a FIFO stack
set macro_halo 5.04
set track_pitch_x 0.48
set track_pitch_y 0.42
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set bus_pin_pitch 4.8                ;# bits of time_gray and of one link
set link_pitch 100.0                 ;# centre to centre of neighbouring links
set side_pin_pitch 1.68              ;# widest spacing of the left edge pins

# PDN
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 5.0
set strap_pitch 75.6                 ;# VDD to VDD
set strap_offset 18.9
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_strap_offset 10.0          ;# first VSS strap, with VDD 20 um higher on the VDD! pins

# PLACEMENT
set signal_layers Metal2-Metal5      ;# TopMetal1 carries the grid, TopMetal2 is the chip's
set clock_layers Metal2-Metal5
set place_density 0.60
set tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_max_slew 0.4                ;# ns at the slow corner, inside the fanout trees

# CLOCK TREE
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_4     ;# the tool would take sg13g2_buf_8, sized for a wire across the die
set cts_cluster_size 8               ;# the kit's fanout limit
set cts_cluster_diameter 60
set cts_buffer_distance 100
set gate_feed_buffer sg13g2_buf_4
set gate_feed_radius 100.0           ;# um from the first gate of a feed group
set gate_feed_spread 0.1             ;# ns of gate latency within a feed group
set gate_feed_delay 0.15             ;# estimated, buffer and its net
set gate_wire_weight 5e-4            ;# ns per um of wire from a tree net to a gate
set gates_per_net 2                  ;# gates or feed buffers on one tree net
set gate_refine_rounds 3
set gate_tolerance 0.05              ;# ns off its reference that moves a unit
set sram_clock_buffer sg13g2_buf_4
set fifo_clock_advance 0.5
set table_clock_advance 1.0
set ctrl_delay_cell sg13g2_dlygate4sd3_1
set ctrl_trim_cell sg13g2_buf_2

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.05
set max_utilization 75

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SPARE CELLS
# Clusters for metal-only fixes (flow/spares.tcl, placed in flow/gpl.tcl).
# The mix follows the synthesised logic: its register is the scan flop with
# reset, its most used gates are o21ai_1 and a21oi_1 among the AOI and OAI
# forms, then the two-input gates, and a mux; inverters and buffers come in
# two drive strengths, and the three buffers are one for each tree that a
# spare flop would join (clock, reset, scan enable), so that a full leaf can
# be split. A FIFO channel's cluster holds what its capture logic would need.
set spare_prefix spare_
set spare_cluster {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4}
set spare_channel_cluster {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1
    sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4}
set spare_cluster_rows 3
set spare_radius 165.0               ;# um from a cluster's centre to the logic that it serves
set spare_bin 10.0                   ;# um, the grid that the cover counts cells on
set spare_reach 60.0                 ;# um that a cluster may move to a free place
set spare_tie_loads 8                ;# the fanout limit
