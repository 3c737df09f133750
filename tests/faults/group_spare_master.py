# Deliberate test bug: one spare flip-flop of the partition's final DEF on
# a larger master than the settings give

from plant import substitute

substitute("build/zpr_group/layout/final.def",
           r"^(\s*- spare_\w+_SDFF_1 )SDFHx1_ASAP7_75t_L ", r"\g<1>SDFHx2_ASAP7_75t_L ")
