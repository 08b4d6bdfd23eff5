#!/usr/bin/env python3
# Liberty view comparison on planted faults

import decimal
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "liberty_views_diff.py")
sys.path.insert(0, os.path.join(ROOT, "flow"))
import views  # noqa: E402

KINDS = ("cells", "pads", "sram")
PLATFORM = views.views("slow", "platform")
KIT = views.views("slow", "kit")

results = []


def log(message):
    print(f"test_liberty_views_diff: {message}", flush=True)


def check(name, passed, explanation=""):
    results.append(passed)
    log(f"{'PASS' if passed else 'FAIL'} {name}" + ("" if passed else f": {explanation}"))


def write_table(folder, platform, kit):
    path = os.path.join(folder, "views.txt")
    with open(path, "w") as handle:
        for view_set, files in (("platform", platform), ("kit", kit)):
            for kind in KINDS:
                handle.write(f"{view_set} slow slow_1p08V_125C {files[kind]}\n")
    return path


def run(folder, platform, kit, *extra):
    table = write_table(folder, platform, kit)
    out = os.path.join(folder, "out")
    command = [sys.executable, SCRIPT, "--views", table, "--roles", "slow", "--out", out, *extra]
    log("run " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    report = ""
    if os.path.exists(os.path.join(out, "views_diff.txt")):
        with open(os.path.join(out, "views_diff.txt")) as handle:
            report = handle.read()
    return result, report


def block(report, heading):
    """Return the summary lines of one role and kind."""
    match = re.search(rf"^{heading}\n((?:  .*\n?)*)", report, re.M)
    return match.group(1) if match else ""


def copy_with(folder, source, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.writelines(lines)
    log(f"wrote {path} from {source}")
    return path


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


# Unbalanced braces and an unreadable line

def test_broken_group(folder):
    lines = read_lines(PLATFORM["pads"])
    opening = next(number for number, line in enumerate(lines) if re.match(r"\s*pin\s*\(", line))
    depth = 0
    closing = None
    for number in range(opening, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            closing = number
            break
    broken = lines[:closing] + lines[closing + 1:]
    expected = next(number + 1 for number in range(closing, len(broken))
                    if re.match(r"\s*(pin|cell)\s*\(", broken[number]))
    path = copy_with(folder, PLATFORM["pads"], "lost_brace.lib", broken)
    log(f"removed the closing brace of the pin group at line {opening + 1}, expecting line {expected} in the error")
    result, _report = run(folder, PLATFORM, dict(KIT, pads=path))
    log(f"exit status {result.returncode}, {result.stderr.strip()}")
    check("lost brace stops the script", result.returncode != 0, "exit status 0")
    check("lost brace names the file and line", f"{path}:{expected}:" in result.stderr, result.stderr.strip())

    text = "".join(read_lines(PLATFORM["sram"])).rstrip()
    if not text.endswith("}"):
        check("SRAM view ends with the library's brace", False, text[-40:])
        return
    unclosed = copy_with(folder, PLATFORM["sram"], "unclosed.lib", [text[:-1] + "\n"])
    library_line = next(number + 1 for number, line in enumerate(read_lines(unclosed))
                        if re.match(r"\s*library\s*\(", line))
    result, _report = run(folder, PLATFORM, dict(KIT, sram=unclosed))
    log(f"exit status {result.returncode}, {result.stderr.strip()}")
    check("unclosed library stops the script", result.returncode != 0, "exit status 0")
    check("unclosed library names the file and line", f"{unclosed}:{library_line}:" in result.stderr,
          result.stderr.strip())

    lines = read_lines(PLATFORM["pads"])
    area = next(number for number, line in enumerate(lines) if re.match(r"\s*area\s*:", line))
    lines[area] = "    area 1234.5;\n"
    garbled = copy_with(folder, PLATFORM["pads"], "no_colon.lib", lines)
    result, _report = run(folder, dict(PLATFORM, pads=garbled), KIT)
    log(f"exit status {result.returncode}, {result.stderr.strip()}")
    check("unreadable line stops the script", result.returncode != 0, "exit status 0")
    check("unreadable line is named", f"{garbled}:{area + 1}:" in result.stderr, result.stderr.strip())


# Identical views

def test_identical(folder):
    result, report = run(folder, PLATFORM, PLATFORM)
    pads = block(report, "slow pads")
    log(f"exit status {result.returncode}")
    check("identical views run", result.returncode == 0, result.stderr.strip())
    check("identical views show no cell difference",
          "area 0, function 0, pin set 0, direction 0, timing arcs 0, limits 0, cell attributes 0" in pads
          and "no other differences" in pads, pads)
    check("identical views show no table difference",
          "  tables equal: " in pads and "  tables " not in pads.replace("  tables equal: ", ""), pads)


# One area changed

def test_area(folder):
    lines = read_lines(PLATFORM["pads"])
    cell_line = next(number for number, line in enumerate(lines)
                     if re.match(r"\s*cell\s*\(\s*sg13g2_IOPadIn\s*\)", line))
    area = next(number for number in range(cell_line, len(lines)) if re.match(r"\s*area\s*:", lines[number]))
    old = lines[area]
    lines[area] = re.sub(r"(area\s*:\s*)([0-9.]+)",
                         lambda match: f"{match.group(1)}{float(match.group(2)) + 10:g}", old)
    log(f"sg13g2_IOPadIn area: {old.strip()} -> {lines[area].strip()}")
    path = copy_with(folder, PLATFORM["pads"], "area.lib", lines)
    result, report = run(folder, PLATFORM, dict(PLATFORM, pads=path))
    pads = block(report, "slow pads")
    check("area run", result.returncode == 0, result.stderr.strip())
    found = re.search(r"differ\s+cells that differ in area (\d+)", pads)
    check("one area difference", found is not None and found.group(1) == "1", pads)
    check("nothing else differs", "cell attributes 0" in pads and "no other differences" in pads, pads)
    with open(os.path.join(folder, "out", "slow_pads.txt")) as handle:
        detail = handle.read()
    check("area difference names the cell", "area: sg13g2_IOPadIn area" in detail, "cell not in the detail file")


# One table value changed

def test_table_value(folder):
    lines = read_lines(PLATFORM["pads"])
    table = next(number for number, line in enumerate(lines) if re.match(r"\s*cell_rise\s*\(", line))
    cell = next(re.match(r"\s*cell\s*\(\s*(\S+)\s*\)", lines[number]).group(1) for number in range(table, 0, -1)
                if re.match(r"\s*cell\s*\(", lines[number]))
    row = next(number for number in range(table, len(lines)) if re.match(r'\s*"', lines[number]))
    match = re.search(r'"\s*([-0-9.eE+]+)', lines[row])
    old = decimal.Decimal(match.group(1))
    new = old + decimal.Decimal("0.010")
    lines[row] = lines[row][:match.start(1)] + str(new) + lines[row][match.end(1):]
    log(f"{cell} cell_rise at line {row + 1}: {old} -> {new}")
    path = copy_with(folder, PLATFORM["pads"], "table.lib", lines)
    result, report = run(folder, PLATFORM, dict(PLATFORM, pads=path))
    pads = block(report, "slow pads")
    check("table run", result.returncode == 0, result.stderr.strip())
    found = re.search(r"^  cell_rise\s+\d+\s+(\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+) ns\s+(\S+)", pads, re.M)
    check("one cell_rise table differs", found is not None and found.group(1) == "1" and found.group(2) == "0", pads)
    check("largest difference is 0.010 ns", found is not None and found.group(4) == "0.0100", pads)
    check("largest difference names the cell", found is not None and found.group(5) == cell, pads)
    others = [line for line in pads.splitlines() if re.match(r"  (cell_fall|rise_transition|fall_transition)\s", line)]
    check("other tables unchanged", not others, "\n".join(others))


# One function changed, one reworded

def test_function(folder):
    lines = read_lines(PLATFORM["pads"])
    functions = [number for number, line in enumerate(lines) if re.match(r'\s*function\s*:\s*"\w+"', line)]
    changed, reworded = functions[0], functions[1]
    lines[changed] = re.sub(r'"(\w+)"', r'"!\1"', lines[changed])
    lines[reworded] = re.sub(r'"(\w+)"', r'"(\1 * 1)"', lines[reworded])
    log(f"function at line {changed + 1} inverted, at line {reworded + 1} reworded: "
        f"{lines[changed].strip()} {lines[reworded].strip()}")
    path = copy_with(folder, PLATFORM["pads"], "function.lib", lines)
    result, report = run(folder, PLATFORM, dict(PLATFORM, pads=path))
    pads = block(report, "slow pads")
    check("function run", result.returncode == 0, result.stderr.strip())
    check("inverted function is a difference, reworded one is not",
          "function 1 (reworded but logically equal in 1)" in pads, pads)


# Pad cell only in the kit

def test_netlist(folder):
    kit_pads = set(re.findall(r"^\s*cell\s*\(\s*(\S+?)\s*\)", open(KIT["pads"]).read(), re.M))
    platform_pads = set(re.findall(r"^\s*cell\s*\(\s*(\S+?)\s*\)", open(PLATFORM["pads"]).read(), re.M))
    kit_only = sorted(kit_pads - platform_pads)
    if not kit_only:
        check("kit's pad view has a cell of its own", False, "no pad cell only in the kit, the case cannot run")
        return
    for name, masters, should_fail in (("good", ["sg13g2_IOPadIn", "sg13g2_IOPadIn", "sg13g2_IOPadVdd"], False),
                                       ("bad", ["sg13g2_IOPadIn", kit_only[0]], True)):
        netlist = os.path.join(folder, f"{name}.v")
        with open(netlist, "w") as handle:
            handle.write("module top (pad_a, pad_b);\n inout pad_a;\n inout pad_b;\n")
            for number, master in enumerate(masters):
                handle.write(f" {master} \\u_pad[{number}] (.pad(pad_a));\n")
            handle.write("endmodule\n")
        log(f"{name} netlist: {', '.join(masters)}")
        result, report = run(folder, PLATFORM, KIT, "--netlist", netlist)
        log(f"exit status {result.returncode}, {result.stderr.strip()}")
        if should_fail:
            check("kit-only pad cell fails", result.returncode != 0, "exit status 0")
            check("kit-only pad cell is named", kit_only[0] in result.stderr, result.stderr.strip())
        else:
            check("netlist without kit-only pad cells passes", result.returncode == 0, result.stderr.strip())
            check("pad masters are counted", re.search(r"sg13g2_IOPadIn\s+yes\s+yes\s+2\b", report) is not None
                  and re.search(r"sg13g2_IOPadVdd\s+yes\s+yes\s+1\b", report) is not None, report)


def main():
    for case in (test_broken_group, test_identical, test_area, test_table_value, test_function, test_netlist):
        log(f"case {case.__name__}")
        with tempfile.TemporaryDirectory() as folder:
            try:
                case(folder)
            except Exception as error:
                check(case.__name__, False, f"{type(error).__name__}: {error}")
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
