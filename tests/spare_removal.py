#!/usr/bin/env python3
# Spare removal of the equivalence check

import argparse
import os
import re
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import equivalence  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="remove the unused spares from a netlist and name what stays")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kept", nargs="*", default=[])
    parser.add_argument("--removed", nargs="*", default=[])
    options = parser.parse_args()

    # Remove the spares from a copy
    work = tempfile.mkdtemp()
    copy = os.path.join(work, "netlist.v")
    shutil.copy(options.netlist, copy)
    equivalence.remove_spares(copy, equivalence.pin_directions(equivalence.LIBRARIES))
    names = set(name.strip() for name in re.findall(r"^\s*\w+\s+(\\\S+\s|[^\s(]+)\s*\(", open(copy).read(), re.M))
    shutil.rmtree(work)

    # Compare with the cells that must stay and go
    failures = [f"{name} was removed, and it drives logic" for name in options.kept if name not in names]
    failures += [f"{name} stayed, and it is an unused spare" for name in options.removed if name in names]
    for failure in failures:
        print(f"spare removal: {failure}")
    print("SPARE REMOVAL " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
