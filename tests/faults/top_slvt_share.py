# Deliberate test bug: every LVT and RVT cell of the top's final netlist
# taken as its SLVT flavour

import re

from plant import rewrite

rewrite("build/zpr/layout/final.v", lambda text: re.sub(r"_ASAP7_75t_[LR] ", "_ASAP7_75t_SL ", text))
