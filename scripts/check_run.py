# Common parts of the sign-off scripts

import os
import re
import shlex
import signal
import subprocess
import sys
import time


class Check:
    """Collects a script's figures, tables and failures, and writes its report."""

    def __init__(self, name, out_dir):
        self.name = name
        self.out_dir = out_dir
        self.failures = []
        self.notes = []
        self.sections = []
        os.makedirs(out_dir, exist_ok=True)

    def progress(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        self.failures.append(message)
        print(f"{self.name}: FAIL {message}", flush=True)

    def note(self, message):
        self.notes.append(message)
        print(f"{self.name}: note: {message}", flush=True)

    def table(self, title, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        lines = [title, ""]
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append("  ".join("-" * width for width in widths))
        for row in rows:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        text = "\n".join(lines)
        self.sections.append(text)
        print(text, flush=True)

    def finish(self):
        verdict = "FAIL" if self.failures else "PASS"
        lines = [f"{self.name} report", ""]
        for section in self.sections:
            lines += [section, ""]
        if self.notes:
            lines += ["Notes", ""] + [f"- {note}" for note in self.notes] + [""]
        if self.failures:
            lines += ["Failures", ""] + [f"- {failure}" for failure in self.failures] + [""]
        lines.append(f"{self.name.upper()} {verdict}")
        report = os.path.join(self.out_dir, "report.txt")
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{self.name}: report in {report}")
        print(f"{self.name.upper()} {verdict}", flush=True)
        sys.exit(1 if self.failures else 0)


def require_files(check, paths):
    """Fail for every path that is missing; return whether all are there."""
    present = True
    for path in paths:
        if not path or not os.path.isfile(path):
            check.fail(f"missing input file {path}")
            present = False
    return present


def run_tool(check, template, fields, log, timeout, env=None):
    """Run a command line from the make include, with {NAME} fields filled in, and return its exit code or None."""
    if not template:
        check.fail("no tool command given")
        return None
    command = template
    for key, value in fields.items():
        command = command.replace("{" + key + "}", shlex.quote(value))
    if re.search(r"\{[a-z]+\}", command):
        check.fail(f"unfilled field in the tool command: {command}")
        return None
    check.progress(f"running {command}")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the whole process group, since the shell's children outlive it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            check.fail(f"tool run timed out after {timeout} s, see {log}")
            return None
    check.progress(f"tool run ended with exit code {code} after {time.time() - start:.0f} s, log in {log}")
    return code


def tail(path, lines=20):
    try:
        with open(path, errors="replace") as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


def run_layout_script(check, template, script, settings, log, timeout):
    """Run a Tcl script in the layout tool with CHECK_* settings, and return its CHECK records or None."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    env = dict(os.environ)
    env.update(settings)
    here = os.getcwd()
    os.chdir(root)
    try:
        code = run_tool(check, template, {"script": script}, log, timeout, env=env)
    finally:
        os.chdir(here)
    if code is None:
        return None
    records = []
    done = False
    with open(log, errors="replace") as handle:
        for line in handle:
            if not line.startswith("CHECK "):
                continue
            words = line.split()
            if words[1:] == ["done"]:
                done = True
                continue
            fields = {}
            for word in words[2:] if "=" not in words[1] else words[1:]:
                if "=" not in word:
                    check.fail(f"unparsed line in {log}: {line.strip()}")
                    return None
                key, value = word.split("=", 1)
                if not key.isidentifier():
                    check.fail(f"unparsed line in {log}: {line.strip()}")
                    return None
                fields[key] = value
            records.append(("" if "=" in words[1] else words[1], fields))
    if code != 0 or not done:
        check.fail(f"the layout tool ended with exit code {code} before the script finished, see {log}\n{tail(log)}")
        return None
    return records


def number(check, fields, key, where):
    """Return a figure as a float, or fail for a missing or unreadable one."""
    try:
        return float(fields[key])
    except (KeyError, ValueError):
        check.fail(f"{where}: no readable {key} in {fields}")
        return None


def lane_spread_row(check, corner, lane, late, early, limit):
    """Judge the spread of a lane's pad-to-register delays and return its table row."""
    late_spread = max(late) - min(late)
    early_spread = max(early) - min(early)
    result = "pass"
    if late_spread > limit or early_spread > limit:
        check.fail(f"{corner}: lane {lane} pad-to-register delays spread by {late_spread:.3f} ns late and "
                   f"{early_spread:.3f} ns early, over {limit:.1f} ns")
        result = "FAIL"
    return [f"rx{lane}", corner, f"{min(late):.3f} to {max(late):.3f}", f"{late_spread:.3f}",
            f"{min(early):.3f} to {max(early):.3f}", f"{early_spread:.3f}", f"{limit:.1f}", result]


def timing_setup(name, description, root):
    """Read a layout timing script's arguments and check its inputs; return the check, arguments and paths"""
    import argparse
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("design", help="layout database (.odb), DEF, or netlist (.v)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--top", default="cuttyhunk")
    parser.add_argument("--out", default=os.path.join(root, "build", "checks", name))
    parser.add_argument("--layout-tool", default=os.environ.get("CHECK_LAYOUT", ""),
                        help="command line with the field {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    check = Check(name, args.out)
    design = os.path.abspath(args.design)
    sdc = os.path.join(root, args.sdc) if not os.path.isabs(args.sdc) else args.sdc
    spefs = {"slow": args.spef_slow, "fast": args.spef_fast}
    if not require_files(check, [design, sdc] + [os.path.abspath(path) for path in spefs.values() if path]):
        check.finish()
    return check, args, design, sdc, spefs
