#!/usr/bin/env python3
# ============================================================================
# own_checks.py                Run the project's own checks against pending
# ============================================================================
# Usage: python3 scripts/own_checks.py NAME -- COMMAND...

import re
import subprocess
import sys

PENDING = "signoff/pending"


def pending_keys():
    keys = set()
    try:
        with open(PENDING) as rows:
            for row in rows:
                row = row.strip()
                if row and not row.startswith("#"):
                    keys.add(row.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print("usage: own_checks.py NAME -- COMMAND...")
        return 2
    name = sys.argv[1]
    command = sys.argv[3:]

    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    sys.stdout.write(output)

    # Items that failed or could not be judged, other than the summary line
    items = set()
    for line in output.splitlines():
        match = re.match(r"^(FAIL|SKIP)\s+([\w .-]+?):", line)
        if match and match.group(2) != name:
            items.add(match.group(2).strip().replace(" ", "_"))
    if result.returncode != 0 and not items:
        items.add(None)

    keys = pending_keys()
    own = {key for key in keys if key == name or key.startswith(name + ":")}
    unlisted = []
    for item in sorted(items, key=str):
        key = name if item is None else name + ":" + item
        if key not in keys and name not in keys:
            unlisted.append(key)

    listed = {name + ":" + item for item in items if item is not None}
    stale = sorted(key for key in own if key != name and key not in listed)
    if stale:
        print("FAIL %s: signoff/pending lists %s, which no longer fails" % (name, ", ".join(stale)))
        return 1
    if result.returncode == 0 and own:
        print("FAIL %s: passes, but signoff/pending still lists %s" % (name, ", ".join(sorted(own))))
        return 1
    if unlisted:
        print("FAIL %s: not in signoff/pending: %s" % (name, ", ".join(unlisted)))
        return 1
    if result.returncode != 0:
        print("OPEN %s: every miss is listed in signoff/pending" % name)
        return 0
    print("PASS %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
