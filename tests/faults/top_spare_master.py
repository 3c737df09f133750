# Deliberate test bug: one spare NAND2 of the top's final DEF on a larger
# master than the settings give

from plant import substitute

substitute("build/zpr/layout/final.def",
           r"^(\s*- spare_\w+_NAND2_1 )NAND2xp5_ASAP7_75t_L ", r"\g<1>NAND2x1_ASAP7_75t_L ")
