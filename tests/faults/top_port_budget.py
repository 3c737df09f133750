# Deliberate test bug: one setup figure of the functional mode at SS in
# the flat timing's budget report past its budget, the margin with it

import re
import sys

from plant import rewrite


def past_budget(text):
    match = re.search(r"^(check\s+\S+\s+\S+\s+in\s+setup\s+)(\S+)(\s+)(\S+)(\s+)(\S+)", text, re.M)
    if not match:
        sys.exit("fault: no setup figure of an input")
    budget = float(match.group(4))
    figure = budget + 50.0
    line = (match.group(1) + f"{figure:.1f}" + match.group(3) + match.group(4) + match.group(5)
            + f"{budget - figure:.1f}")
    return text[:match.start()] + line + text[match.end():]


rewrite("build/flat/func/slow/budgets.rpt", past_budget)
