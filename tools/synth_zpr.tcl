# Top level synthesis

set tools [file dirname [info script]]
source [file join $tools synth_setup.tcl]
set out $::env(SYNTH_OUT)

# The partition is hardened, so it stays an instance of its own name.
set options [list -top zpr -blackbox zpr_group]
foreach define $::env(SYNTH_DEFINES) {
  lappend options -define $define
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Group cells by unit for the counts, but optimise across the borders.
set_keep_hierarchy -all -across

# Keep the reset synchronizers whole, so that their scan bypass stays one mux
# that case analysis can close, and the raw reset reaches nothing else.
set_keep_hierarchy -ports zpr_reset_sync

# Keep the instantiated clock gates, also one that is always enabled, and
# the reset synchronizers' instantiated scan selects.
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch [get_cells -hierarchical {*u_rst_sync.u_* *u_preset_sync.u_*}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build at high effort, which met the clock where medium missed it by a few ps.
synthesize -effort high -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_worst_slack -max -digits 1 > $out/worst_slack.rpt
report_checks -path_count 10 -group_path_count 10 -digits 1 > $out/paths.rpt
report_checks -path_count 5000 -group_path_count 5000 -slack_max 0 -digits 1 > $out/late_paths.rpt

write_netlist -flat -paths $out/zpr.v
