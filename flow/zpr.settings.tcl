# Top level zpr settings

set design zpr

# floorplan
# Keep the outline frozen: the partition rows step by a whole number of M4
# and M6 track pitches (0.192 um), which gives 5.034 um channels, and the
# spine is 50 um rounded up to a site (scripts/outline.py). Derived again
# with the partition's outline for release 1.5.
set core_margin 1.08
set die_width 354.996
set die_height 325.350
set port_edge spine
set pin_layers {M5 M7}
set partition_master zpr_group
set partition_channel 5.034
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

# spare cells, placed after global placement and before the clock tree
# A full cluster: two NAND2, two NOR2, one NAND3, one NOR3, two inverters,
# one AOI22, one OAI22, one AO22 (with an inverter it makes the 2:1 mux that
# the kit lacks), one XNOR2, one buffer of drive 4 and one scan flip-flop of
# the design's kind, all LVT, and one tie-low cell for all their inputs.
set spare_cluster {NAND2 NAND2xp5_ASAP7_75t_L 2 NOR2 NOR2xp33_ASAP7_75t_L 2 NAND3 NAND3xp33_ASAP7_75t_L 1
  NOR3 NOR3xp33_ASAP7_75t_L 1 INV INVx1_ASAP7_75t_L 2 AOI22 AOI22xp5_ASAP7_75t_L 1 OAI22 OAI22xp5_ASAP7_75t_L 1
  AO22 AO22x1_ASAP7_75t_L 1 XNOR2 XNOR2xp5_ASAP7_75t_L 1 BUF BUFx4_ASAP7_75t_L 1 SDFF SDFHx1_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
# The grid covers the spine's rows between the partition columns, from one
# port end to the other (47.95 x 323.2 um): 2 x 15 points at 24.0 x 21.8 um
# leave no point more than 16.2 um from a grid point. Each point from 95 um
# to the top port end gets a second cluster half a pitch above it: the
# registers, the APB bridge and the pairing unit lie above 164 um, and the
# dispatcher's job and status logic meets them at 100 to 160 um, where
# control changes are likeliest. The trial of the first change used five of
# the NOR3 between 140 and 200 um, and with the band starting at 155 um the
# pairing unit's cells below it were then 29.5 um from a free one. On the
# release 1.5 outline the rows step 21.55 um and 20 points are doubled: 50
# clusters, 750 cells.
set spare_pitch {24.0 21.8}
set spare_area {153.522 1.08 201.474 324.27}
set spare_double {{95 325}}
set spare_keepout 0.5
set spare_channel_y {}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30
# Balance each partition by its flip-flops' mean clock insertion from its
# clock pin, without derates, at the slew that the top's tree gives the pin
# (12.1 ps at SS, 6.8 ps at FF on the release 1.4 top): 170.0 ps at SS and
# 104.3 ps at FF, measured on the release 1.5 partition by the clock-tree arc
# sessions of make view-arcs.
# The tree builder reads a block's insertion from the maximum clock-tree arc
# of its view, which is the latest memory clock pin; from that it left the
# partitions' flip-flops 28.5 ps earlier than the spine's. Given the measured
# figure, it left them 18 ps late, since it places a block's pin in steps of
# a tree level. So the tree is built for a partition 30 ps slower, one level
# at SS, and each pin is then trimmed with buffers to the measured figure at
# SS. The FF figure is for the balance report.
set partition_clock_insertion 170.0
set partition_clock_insertion_fast 104.3
set partition_clock_headroom 30
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trim_steps 4
set clock_trim_tolerance 3
set tree_balance_limit 10

# timing repair, ps
set setup_margin 10
# Repair hold to 5 ps at the clock tree and on global routes, and again on
# the extracted routes after detailed routing, which takes the place of the
# 15 ps that covered the drop from global route to sign-off in earlier
# releases. The 5 ps cover the difference between the flow's extraction and
# sign-off's, and the up to 3 ps between the mean arrivals of both levels,
# from which flat timing counts the port budgets. Shift paths take the same.
set hold_margin 5
set shift_hold_margin 5
set final_hold_margin 5
set final_shift_hold_margin 5
# Pad no end that already meets the margin. The repair's own padding of such
# ends, for coupling and variation beyond what sign-off times (5% OCV, no
# crosstalk), gave most of the top's hold cells: 1,579 with it and 357
# without on the first release 1.5 layouts.
set hold_missed_only 1
set hold_buffer_percent 30
# Give the slack beyond this setup margin to power after detailed routing,
# on every path that has it, keeping each cell's footprint.
set recover_power 100
set recover_setup_margin 15
# Keep every pin 5% under the slew limit after recovery, the scan_mode tree
# included.
set recover_slew_margin 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules

# eco
# A fragment gate takes the nearest free spare of its kind within this reach
# of the centroid of the pins that its nets join, the spare plan's 20 um.
set eco_reach 20.0
# Every net but the patched ones is held. A route that leaves router markers
# may give back up to eco_release_nets held nets lying within
# eco_release_radius um of them, clock nets never, and route again.
set eco_release_nets 0
set eco_release_radius 0.5

# macro views
set macro_lefs [list $::env(GROUP_LEF)]
set macro_libs [list $::env(GROUP_LIB)]
# the partition's fast view for the fast corner, where the stage loads both
if {[info exists ::env(GROUP_LIB_FAST)]} {
  set macro_corner_libs [dict create fast [list $::env(GROUP_LIB_FAST)]]
}
