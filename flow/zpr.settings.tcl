# Top level zpr settings

set design zpr

# floorplan
# Keep the outline frozen at RTL freeze: the partition rows step by a whole
# number of M4 and M6 track pitches (0.192 um), which gives 5.184 um channels,
# and the spine is 50 um rounded up to a site.
set core_margin 1.08
set die_width 358.884
set die_height 328.860
set port_edge spine
set pin_layers {M5 M7}
set partition_master zpr_group
set partition_channel 5.184
set spine_width 50.004
set spine_halo 1.0
set track_step 0.192

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# spine grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# die grid and partition joints
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set bump_pitch 50.0
set bump_pad 16.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# scan: clock, chains and first scan bit of each domain
set scan_chain_max 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_chain_plan {{clk 10 48} {pclk 1 58}}
set scan_block_master zpr_group
set scan_block_chains 6
set sync_first_stages {*sync.stage1*}

# placement
set place_density 0.5
set clock_ports {clk pclk}
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30
# Balance each partition by its flip-flops' mean clock insertion from its
# clock pin, without derates, at the slew that the top's tree gives the pin
# (13.8 ps at SS, 9.1 ps at FF): 187.2 ps at SS and 115.4 ps at FF, measured
# on the release 1.0 layout by the clock-tree arc report (make view-arcs).
# The tree builder reads a block's insertion from the maximum clock-tree arc
# of its view, which is the latest memory clock pin; from that it left the
# partitions' flip-flops 28.5 ps earlier than the spine's. Given the measured
# figure, it left them 18 ps late, since it places a block's pin in steps of
# a tree level. So the tree is built for a partition 30 ps slower, one level
# at SS, and each pin is then trimmed with buffers to the measured figure at
# SS. The FF figure is for the balance report.
set partition_clock_insertion 187.2
set partition_clock_insertion_fast 115.4
set partition_clock_headroom 30
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trim_steps 4
set clock_trim_tolerance 3
set tree_balance_limit 10

# timing repair, ps
set setup_margin 10
# Keep 15 ps of hold at the top's paths: on the release 1.0 layout the
# worst functional hold fell by 12 ps from global route, where repair left
# 25 ps, to sign-off at FF, and the balanced tree leaves up to 3 ps between
# the mean arrival of both levels, from which flat timing counts the port
# budgets, and the spine's own.
set hold_margin 15
# Give the shift paths 8 ps. The scan inputs see the same difference of
# mean arrivals at the scan ports, and the other shift paths are hops
# between neighbours on one clock leaf, or from a later leaf to an earlier
# one, once the chains follow the tree, whose slack barely moves from
# estimate to extraction.
set shift_hold_margin 8
set hold_buffer_percent 30

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules

# macro views
set macro_lefs [list $::env(GROUP_LEF)]
set macro_libs [list $::env(GROUP_LIB)]
# the partition's fast view for the fast corner, where the stage loads both
if {[info exists ::env(GROUP_LIB_FAST)]} {
  set macro_corner_libs [dict create fast [list $::env(GROUP_LIB_FAST)]]
}
