#!/usr/bin/env python3
# Copies xeng_apb.sv with INTEGRATION decoded straight from the Gray synchronizers, without the third stage and
# without the mask of the synchronized loaded flag. Fails when the decode is not found, so a selftest never runs on
# an unchanged copy.
import sys

source, target = sys.argv[1], sys.argv[2]
decode = "integrations[b] = loaded_seen & ^(gray_held >> b);"

text = open(source).read()
if text.count(decode) != 1:
    print(f"unmasked_count: no single '{decode}' in {source}")
    sys.exit(1)

open(target, "w").write(text.replace(decode, "integrations[b] = ^(gray_seen >> b);"))
print(f"unmasked_count: {source}: INTEGRATION decodes gray_seen")
