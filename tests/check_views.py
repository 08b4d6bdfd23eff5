#!/usr/bin/env python3
"""The sign-off configuration names the same timing views as the flow's view table.

    python3 tests/check_views.py [--table flow/views.txt] [--config signoff/cuttyhunk_common.toml] [--self-test]

Each corner of the configuration must give as lib the table's cell Liberty of the kit set and as extra_lib its pad
Liberty, and the SRAM macro's lib must give the table's SRAM view by role. Anything else, a missing key or a file that
cannot be read fails. --self-test plants a wrong path in a copy of each and expects the check to fail on it.
"""

import argparse
import os
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import views  # noqa: E402

ROLES = ("slow", "typical", "fast")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def check(table, config):
    problems = []
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    corners = {entry.get("name"): entry for entry in settings.get("corner", [])}
    macros = {entry.get("name"): entry for entry in settings.get("macro", [])}
    sram_lib = macros.get(SRAM, {}).get("lib", {})
    for role in ROLES:
        files = views.views(role, "kit", table)
        name = views.corner(role, "kit", table)
        entry = corners.get(name)
        if entry is None:
            problems.append(f"no corner {name} in {config}")
            continue
        lib = [views.expand(path) for path in entry.get("lib", [])]
        extra = [views.expand(path) for path in entry.get("extra_lib", [])]
        if lib != [files["cells"]]:
            problems.append(f"corner {name}: lib {lib} is not the table's {files['cells']}")
        if extra != [files["pads"]]:
            problems.append(f"corner {name}: extra_lib {extra} is not the table's {files['pads']}")
        sram = views.expand(sram_lib.get(role, ""))
        if sram != files["sram"]:
            problems.append(f"macro {SRAM} {role}: lib '{sram}' is not the table's {files['sram']}")
        print(f"{role} {name}: {files['cells']} | {files['pads']} | {files['sram']}")
    if len(corners) != len(ROLES):
        problems.append(f"{config} has {len(corners)} corners, not {len(ROLES)}")
    return problems


def self_test(table, config):
    """Each planted fault must be found."""
    faults = 0
    with tempfile.TemporaryDirectory() as work:
        text = open(config).read()
        bad_config = os.path.join(work, "config.toml")
        with open(bad_config, "w") as handle:
            handle.write(text.replace("sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_stdcell_fast_1p65V_m40C.lib", 1))
        if check(table, bad_config):
            faults += 1
        else:
            print("self-test: a wrong cell view in the configuration was not found")
        bad_table = os.path.join(work, "views.txt")
        with open(bad_table, "w") as handle:
            handle.write(open(table).read().replace(
                "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/", "$FLOW_HOME/platforms/ihp-sg13g2/lib/"))
        if check(bad_table, config):
            faults += 1
        else:
            print("self-test: a platform SRAM view in the table was not found")
    print(f"self-test: {faults} of 2 planted faults found")
    return faults == 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=views.TABLE)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "cuttyhunk_common.toml"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            sys.exit(0 if self_test(args.table, args.config) else 1)
        problems = check(args.table, args.config)
    except (OSError, views.ViewError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_views: FAIL: {error}")
    for problem in problems:
        print(f"check_views: {problem}")
    print("check_views: FAIL" if problems else "check_views: PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
