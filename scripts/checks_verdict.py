#!/usr/bin/env python3
"""Verdict of the project's own scripts, with the rows of the pending list that name them.

A script that failed is open when signoff/pending holds a row whose key is the script's name, and the verdict is
then CHECKS OPEN (exit 0), as the sign-off command treats its own checks. A failure without a row fails, and so does
a row under which the script passed, since a row under which nothing fails must be removed.
"""

import argparse
import sys


def pending_rows(path):
    """Rows of the pending list: key, then the reason after white space."""
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                parts = text.split(None, 1)
                if len(parts) != 2:
                    raise ValueError(f"{path}:{number}: a row needs a key and a reason: {text!r}")
                rows[parts[0]] = parts[1]
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("--passed", nargs="*", default=[], help="scripts that passed")
    parser.add_argument("--failed", nargs="*", default=[], help="scripts that failed")
    args = parser.parse_args()
    try:
        rows = pending_rows(args.pending)
    except ValueError as error:
        print(f"checks: {error}")
        print("CHECKS FAIL")
        sys.exit(1)
    unlisted, opened, stale = [], [], []
    for name in args.failed:
        if name in rows:
            opened.append(name)
            print(f"open: {name}, listed in the pending list: {rows[name]}")
        else:
            unlisted.append(name)
            print(f"failed: {name}")
    for name in args.passed:
        if name in rows:
            stale.append(name)
            print(f"failed: {name} passed, but the pending list still holds its row; remove the row")
    if unlisted or stale:
        print("failed scripts: " + " ".join(unlisted + stale))
        print("CHECKS FAIL")
        sys.exit(1)
    if opened:
        print("CHECKS OPEN: " + " ".join(opened))
    else:
        print("CHECKS PASS")


if __name__ == "__main__":
    main()
