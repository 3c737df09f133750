# Deliberate test bug: the partition's floorplan log without its
# utilization figure

from plant import substitute

substitute("build/zpr_group/layout/1_floorplan.log", r"^floorplan: .*utilization.*\n", "")
