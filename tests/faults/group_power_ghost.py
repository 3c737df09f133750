# Deliberate test bug: the partition's power table lists an instance that
# its netlist does not hold

from plant import rewrite

row = "u_ghost/power_cell\tINVx1_ASAP7_75t_L\t1e-06\t1e-06\t0.0\t2e-06\n"
rewrite("build/power_inputs/zpr_group/power/instances.tsv", lambda text: text + row)
