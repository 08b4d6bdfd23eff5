"""Reader of the timing view table, flow/views.txt, for make and the Python scripts.

    python3 flow/views.py ROLE [--set SET] [--kind cells|pads|sram] [--corner]

prints the cells', pads' and SRAM's Liberty of a corner role (slow, typical or fast) in that order, with $PDK_ROOT
and $FLOW_HOME replaced, or only the kind asked for, or the corner's name. A row that does not parse, a role or set
without its three files, or a file that cannot be read ends it with status 1.
"""

import argparse
import os
import sys

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views.txt")
KINDS = ("cells", "pads", "sram")


class ViewError(Exception):
    pass


def rows(table=TABLE):
    found = []
    with open(table) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ViewError(f"cannot parse '{line}' in {table}")
            found.append(fields)
    return found


def expand(path):
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if f"${name}" in path:
            if name not in os.environ:
                raise ViewError(f"{name} is not set, for {path}")
            path = path.replace(f"${name}", os.environ[name])
    return path


def views(role, view_set="kit", table=TABLE, check=True):
    """Return {kind: file} of a corner role."""
    files = [expand(path) for row_set, row_role, _corner, path in rows(table)
             if row_set == view_set and row_role == role]
    if len(files) != len(KINDS):
        raise ViewError(f"set {view_set} role {role} has {len(files)} files in {table}, not cells, pads and SRAM")
    if check:
        for path in files:
            if not os.access(path, os.R_OK):
                raise ViewError(f"cannot read {path}")
    return dict(zip(KINDS, files))


def corner(role, view_set="kit", table=TABLE):
    for row_set, row_role, name, _path in rows(table):
        if row_set == view_set and row_role == role:
            return name
    raise ViewError(f"no corner for set {view_set} role {role} in {table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("role", choices=("slow", "typical", "fast"))
    parser.add_argument("--set", dest="view_set", default="kit")
    parser.add_argument("--kind", choices=KINDS)
    parser.add_argument("--corner", action="store_true")
    args = parser.parse_args()
    try:
        if args.corner:
            print(corner(args.role, args.view_set))
        else:
            found = views(args.role, args.view_set)
            print(found[args.kind] if args.kind else " ".join(found[kind] for kind in KINDS))
    except (OSError, ViewError) as error:
        sys.exit(f"views: {error}")


if __name__ == "__main__":
    main()
