#!/usr/bin/env python3
# Hand-off GDS against the sign-off report

import hashlib
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tally import Tally  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(folder, gds, report):
    """Ask make for the hand-off GDS alone, and return its exit code, output and whether the copy is there."""
    out = os.path.join(folder, "handoff")
    target = os.path.join(out, "cuttyhunk.gds")
    if os.path.exists(target):
        os.remove(target)
    result = subprocess.run(["make", "--no-print-directory", target, f"HANDOFF_DIR={out}", f"HANDOFF_GDS={gds}",
                             f"HANDOFF_SIGNOFF={report}"], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, os.path.isfile(target)


def main():
    tally = Tally()
    note = tally.note

    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "final.gds")
        open(gds, "wb").write(b"made-up layout\n")
        digest = hashlib.sha256(open(gds, "rb").read()).hexdigest()
        checked = os.path.join(folder, "checked.json")
        json.dump({"inputs": {"build/flow/final.gds": digest}}, open(checked, "w"))
        other = os.path.join(folder, "other.json")
        json.dump({"inputs": {"build/flow/final.gds": "0" * 64}}, open(other, "w"))

        # The GDS that sign-off checked is handed off
        code, output, copied = run(folder, gds, checked)
        note(code == 0 and copied, "the checked GDS is handed off" if code == 0 else f"the checked GDS fails\n{output}")

        # Each bad input must fail with its own message and leave no copy
        cases = [
            ("a GDS that sign-off did not check", gds, other, "is not the GDS that"),
            ("no sign-off report", gds, os.path.join(folder, "none.json"), "is not the GDS that"),
            ("no GDS", os.path.join(folder, "none.gds"), checked, "which the final stages write"),
        ]
        for name, layout, report, message in cases:
            code, output, copied = run(folder, layout, report)
            ok = code != 0 and message in output and not copied
            note(ok, f"{name} fails" if ok else f"{name} was not caught (exit {code})\n{output}")

    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
