# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the sample memory by 10%, because its model is typical only.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}
