# Deliberate test bug: one instance of the top's power table draws 1 mW
# more than the run's total holds

import re

from plant import rewrite


def raise_first_logic(text):
    lines = text.split("\n")
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if len(fields) == 6 and re.match(r"(NAND|NOR|AO|OA)", fields[1]):
            internal, switching, leakage = (float(value) for value in fields[2:5])
            internal += 1e-3
            fields[2:6] = [repr(internal), repr(switching), repr(leakage), repr(internal + switching + leakage)]
            lines[index] = "\t".join(fields)
            return "\n".join(lines)
    return text


rewrite("build/power_inputs/zpr/power/instances.tsv", raise_first_logic)
