# Deliberate test bug: the top's slow timing view with its latest clk
# insertion arc 10 ps above what its sinks give

import re
import sys

from plant import rewrite


def later_arc(text):
    pin = re.search(r'pin\("clk"\)\s*\{', text)
    kind = re.compile(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([^\"]*)\"\)")
    match = kind.search(text, pin.end()) if pin else None
    if not match:
        sys.exit("fault: no max clock tree arc of clk")
    values = ",".join(f"{float(value) + 10.0:.2f}" for value in match.group(1).split(","))
    return text[:match.start(1)] + values + text[match.end(1):]


rewrite("build/zpr/views/zpr_slow.lib", later_arc)
