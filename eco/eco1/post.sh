#!/bin/bash
# Cases of release 1.1

set -euo pipefail

# Keep release 1.0's cases to compare against
released=$(mktemp -d)
trap 'rm -rf "$released"' EXIT
cp -r tests/cases/. "$released"/

echo "post.sh: generating the cases with the model of release 1.1"
python3 tests/cases/gen_cases.py

# With HALF_CARRY clear the model must give release 1.0's cases. The config
# case alone changes, because it writes BUDGET bit 15 and now reads it back.
echo "post.sh: comparing the cases of release 1.0 with their new copies"
python3 - "$released" <<'COMPARE'
import os
import sys

released = sys.argv[1]
changed = 0
for case in sorted(os.listdir(released)):
    folder = os.path.join(released, case)
    if not os.path.isdir(folder):
        continue
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name)) as handle:
            old = handle.read().splitlines()
        with open(os.path.join("tests/cases", case, name)) as handle:
            new = handle.read().splitlines()
        if old == new:
            continue
        if (case, name) != ("config", "script.hex") or len(old) != len(new):
            sys.exit("post.sh: %s/%s differs from release 1.0" % (case, name))

        # Allow only BUDGET reads whose data gains bit 15
        for number, (before, after) in enumerate(zip(old, new)):
            if before == after:
                continue
            read_of_budget = before[:6] == after[:6] == "200008"
            gains_bit = int(after[8:16], 16) == int(before[8:16], 16) | 0x8000
            if not (read_of_budget and gains_bit and before[16:] == after[16:]):
                sys.exit("post.sh: config/script.hex line %d differs from release 1.0: %s, was %s"
                         % (number + 1, after, before))
            print("post.sh: config/script.hex line %d reads BUDGET as %s, was %s"
                  % (number + 1, after[8:16], before[8:16]))
            changed += 1
if changed == 0:
    sys.exit("post.sh: the config case no longer reads BUDGET bit 15 back")
print("post.sh: release 1.0's cases are unchanged apart from %d BUDGET reads" % changed)
COMPARE
