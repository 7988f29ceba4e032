# Usage: python3 garble.py REPORT OUTPUT
# Copies a KLayout report with the first ratio of its first marker replaced by text.
import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
garbled, count = re.subn(r"(<value>\[#\w+\] float: )[-0-9.e+]+", r"\1n/a", text, count=1)
if count != 1:
    sys.exit(f"{source}: no ratio to garble")
open(output, "w").write(garbled)
