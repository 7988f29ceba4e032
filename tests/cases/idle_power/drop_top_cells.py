#!/usr/bin/env python3
# Usage: drop_top_cells.py GOOD_WORK_DIR BAD_WORK_DIR SCOPE
# Makes a bad input for the idle power check: the idle activity of a good run without the cells that sit
# directly in SCOPE, so the top's own cells lose their simulated activity and the partitions keep theirs.
import os
import re
import shutil
import sys

good, bad, scope = sys.argv[1], sys.argv[2], sys.argv[3].split("/")
os.makedirs(bad, exist_ok=True)
shutil.copy(os.path.join(good, "windows.txt"), os.path.join(bad, "windows.txt"))
instance_line = re.compile(r"\s*\(INSTANCE\s+(\S+)\s*$")

path = []
depth = 0
skip_from = None
dropped = 0
with open(os.path.join(good, "gate", "idle.saif")) as saif, \
        open(os.path.join(bad, "idle_activity.saif"), "w") as copy:
    for line in saif:
        match = instance_line.match(line)
        if match:
            path.append((match.group(1), depth))
            if skip_from is None and len(path) == len(scope) + 1 and [name for name, _ in path[:-1]] == scope \
                    and not match.group(1).startswith("u_part"):
                skip_from = depth
                dropped += 1
        depth += line.count("(") - line.count(")")
        if path and depth <= path[-1][1]:
            path.pop()
            if skip_from is not None and depth <= skip_from:
                skip_from = None
                continue
        if skip_from is None:
            copy.write(line)

if dropped == 0:
    sys.exit(f"drop_top_cells: no cell found in {'/'.join(scope)}")
print(f"drop_top_cells: {bad}/idle_activity.saif lacks the activity of {dropped} top-level cells")
