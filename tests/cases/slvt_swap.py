#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/btb/final/btb.def"
logic = re.compile(r"(\s+- \S+ )((?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(R|L)(\s)")

# every second logic cell taken to SLVT, as a repair run that swapped by slack alone would leave it
swapped = 0
inside = False
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and (match := logic.match(line)):
            swapped += 1
            if swapped % 2:
                line = logic.sub(r"\1\2SL\4", line, count=1)
        target.write(line)

# a new file in place of the old one, so a linked copy of the build is left alone
os.replace(path + ".new", path)
print(f"{(swapped + 1) // 2} of {swapped} logic cells swapped to SLVT in {path}")
