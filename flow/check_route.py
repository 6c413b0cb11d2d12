#!/usr/bin/env python3
# Routed layout check

import re
import sys

report_path, pending_path = sys.argv[1], sys.argv[2]

# Read the pending rows of this level
pending = {}
for line in open(pending_path):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    key = line.split()[0]
    pending[key] = line[len(key):].strip()


def listed(check):
    return any(key in (f"gcal:{check}", "gcal:*") for key in pending)


# Read the summary lines of the finish stage
markers = None
slvt = None
slacks = []
for line in open(report_path):
    found = re.match(r"finish: \d+ standard cells of [\d.]+ um2, ([\d.]+)% SLVT", line)
    if found:
        slvt = float(found.group(1))
        continue
    found = re.match(r"finish: (\d+) rule markers, (\d+) antenna violations", line)
    if found:
        markers = int(found.group(1)) + int(found.group(2))
        continue
    found = re.match(r"finish: (\w+) setup WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps", line)
    if found:
        slacks.append((found.group(1), float(found.group(2)), float(found.group(4))))
        continue
    if line.startswith("finish:") and "edge" not in line and line.strip() != "finish: done":
        print(f"check-route: unparsed line: {line.strip()}")
        sys.exit(1)

# Judge each figure
failed = False
if markers is None or slvt is None or not slacks:
    print("check-route: the report has no rule-marker line, no cell line or no slack line")
    sys.exit(1)
print(f"check-route: {slvt}% of the cells are SLVT")
if slvt > 25.0 and "slvt-share" not in pending:
    print("check-route: more than the specification's 25% of the cells are SLVT")
    failed = True
print(f"check-route: {markers} router and antenna violations")
if markers > 0 and not listed("routing"):
    print("check-route: violations that signoff/pending does not list")
    failed = True
for corner, setup, hold in slacks:
    print(f"check-route: {corner} setup {setup} ps, hold {hold} ps")
    if (setup < 0 or hold < 0) and not listed("slack"):
        print(f"check-route: negative slack at {corner} that signoff/pending does not list")
        failed = True

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
