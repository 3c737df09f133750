# Deliberate test bug: the latency table dated before the netlists and
# parasitics, as a report left from an earlier layout would be

import os
import shutil

from plant import say

path = "build/latency/latency_table.rpt"
# Copy before dating, since the copy's file may share its times with the real one.
shutil.copyfile(path, path + ".fault")
os.replace(path + ".fault", path)
os.utime(path, (946684800, 946684800))
say(f"dated {path} 2000-01-01")
