# Partition zpr_group settings

set design zpr_group

# floorplan
# Keep the outline frozen, so that a later netlist moves neither the
# partition's pins nor the top: a 2:1 core holding the synthesized cells and
# memories at 56%, rounded to rows and sites (scripts/outline.py). Derived
# again for release 1.5, whose clock gating took the synthesized cells from
# 3,600.1 to 3,442.6 um2 and the floorplan from 56.1% to 54.7%.
set core_utilization 0.56
set core_aspect 2.0
set core_margin 1.08
set core_width 149.256
set core_height 74.790
set die_width 151.416
set die_height 76.950
set port_edge right
set pin_layers {M4 M6}

# sample memories
set sram_master fakeram_256x64
set sram_orientation MY
set sram_channel 6.0
# Leave room between the memories and the ports for the bank registers.
set sram_port_gap 12.0
set macro_halo 1.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 1.504
set sram_strap_pitch 2.7
set supply_pin_layer M6

# scan: clock, chains and first scan bit of each domain
set scan_chain_max 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_chain_plan {{clk 6 0}}
set sync_first_stages {*sync.stage1*}

# routing
# Keep signals off M1, which holds the cell pins and rails.
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62

# macro views
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]

# spare cells, placed after global placement and before the clock tree
# A cluster: two NAND2, two NOR2, one NAND3, one NOR3, two inverters,
# one AOI22, one OAI22, one AO22 (with an inverter it makes the 2:1 mux that
# the kit lacks), one XNOR2, one buffer of drive 4 and one scan flip-flop of
# the design's kind, all LVT, and one tie-low cell for all their inputs.
set spare_cluster {NAND2 NAND2xp5_ASAP7_75t_L 2 NOR2 NOR2xp33_ASAP7_75t_L 2 NAND3 NAND3xp33_ASAP7_75t_L 1
  NOR3 NOR3xp33_ASAP7_75t_L 1 INV INVx1_ASAP7_75t_L 2 AOI22 AOI22xp5_ASAP7_75t_L 1 OAI22 OAI22xp5_ASAP7_75t_L 1
  AO22 AO22x1_ASAP7_75t_L 1 XNOR2 XNOR2xp5_ASAP7_75t_L 1 BUF BUFx4_ASAP7_75t_L 1 SDFF SDFHx1_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
# A grid of 8 x 4 points at 18.9 um over the 149.3 x 74.8 um core leaves no
# point of the logic area more than 13.4 um from a grid point (half the
# diagonal), which keeps the 20 um reach with room for the cluster's own
# extent and the legalizer. The eight points on the memories, and the two in
# the 12 um gap before them, are dropped (3 um keep-out): 22 grid clusters.
# Each of the three channels between the memories gets a cluster 16 um over
# the memories' lower edge; the channels' upper part is in reach of the grid
# clusters above the memories. The bank logic in the 12 um gap between the
# memories and the ports runs the memories' whole 42 um height. A cluster on
# the gap's centre line reaches 6 um to either side, so with a reach of
# 17 um (the 20 um less 3 um for the cluster's extent and the legalizer) it
# covers 31.8 um of the height: two clusters, at a quarter and three quarters
# of it. Every cluster holds the flip-flop: 27 clusters, 405 cells.
set spare_pitch {18.9 18.9}
set spare_area {}
set spare_double {}
set spare_keepout 3.0
set spare_channel_y 16.0
set spare_channel_width 13.0
set spare_gap_reach 17.0

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30
set memories_on_register_tree 1
set sram_clock_pin clk

# timing repair, ps
# Aim setup repair 20 ps past the edge, since the goal is +10 ps at sign-off
# and the first layout of release 1.5 ended at +6.6 ps in the flow's own
# timing with repair aimed at 10 ps.
set setup_margin 20
# Keep hold margin in the block, because flat timing across both levels read
# hold inside a block some 5 ps worse than the block alone.
set hold_margin 15
# Give the shift paths into the scan inputs 3 ps over the 5 ps by which flat
# timing reads block hold worse. They are hops between neighbours on one
# clock leaf, or from a later leaf to an earlier one, once the chains follow
# the tree, and their slack barely moves from estimate to extraction.
set shift_hold_margin 8
set hold_buffer_percent 30
# Give the slack beyond this setup margin to power after detailed routing,
# on every path that has it, keeping each cell's footprint.
set recover_power 100
set recover_setup_margin 12
# The job port registers take SLVT from the plan: repair had left them RVT,
# which cut the partition's setup on the job inputs to +2.9 ps.
set planned_vt {u_ctrl.job_data_port* SL u_ctrl.job_valid_port* SL}

# global route
# Hold back more of the lower layers, which carry the pin access; with these
# the routes use 23% of M2 to M6 and end without overflow.
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25}

# finish
# Fill each gap with the threshold flavour of its neighbours, since the filler
# placer matches their implant layers.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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

# views
# Longest piece of a supply stripe in the abstract: the top's M7 strap pitch,
# so that each piece lies within half a pitch of a strap of its net.
set supply_pin_piece 10.8
