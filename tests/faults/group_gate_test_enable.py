# Deliberate test bug: the test enable of one lane clock gate in the
# partition's final netlist tied low, so that the gate stays shut in shift

from plant import substitute

substitute("build/zpr_group/layout/final.v",
           r"(u_shadow_up_gate\.u_icg\s+\([^;]*?\.SE\()[^()]*(\))", r"\g<1>1'b0\g<2>", flags=0)
