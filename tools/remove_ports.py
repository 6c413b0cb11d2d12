#!/usr/bin/env python3
"""Take output ports off a flat gate netlist, for an equivalence check."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# header port list
def drop_from_list(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    return match.group(1) + ", ".join(kept) + ");"

text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", drop_from_list, text, count=1, flags=re.S)

# declarations
for name in names:
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;\s*\n", "", text, flags=re.M)

# pin connections become open
for name in names:
    text = re.sub(r"\.(\w+)\(\s*" + re.escape(name) + r"(\[\d+\])?\s*\)", r".\1()", text)

sys.stdout.write(text)
