# Deliberate test bug: 800 buffers of the top's final netlist named as the
# hold repair names its delay cells, which alone take the count past 760

import re

from plant import rewrite

counter = iter(range(900000, 900800))


def rename(match):
    number = next(counter, None)
    return match.group(0) if number is None else f"{match.group(1)}hold{number} ("


rewrite("build/zpr/layout/final.v",
        lambda text: re.sub(r"^( BUFx\w+_ASAP7_75t_\w+ )\S+ \(", rename, text, flags=re.M))
