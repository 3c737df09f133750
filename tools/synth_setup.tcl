# Synthesis libraries and settings

set_thread_count $::env(THREADS)

# Read LVT first, which sets the units and gives the flops; the macros' view comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar what the flow can't take: sub-unit cells, flops without a scan twin
# (DFFHQx4, DFFLQx4), scan flops and clock gates (the flow adds those), and
# sequential cells other than LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

# Keep every register of the source under its own name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep a choice as gates where its select can be unknown after reset, so that four-state netlist runs show no x that the RTL lacks.
set_design_rules -needed_arms
