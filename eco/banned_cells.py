#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_masters(path):
    masters = Counter()
    for master, _ in INSTANCE.findall(path.read_text()):
        if master not in KEYWORDS:
            masters[master] += 1
    return masters


def database_masters(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return Counter(instance.getMaster().getName() for instance in block.getInsts())


def main():
    parser = argparse.ArgumentParser(description="Counts instances of the kit update's banned cells.")
    parser.add_argument("design", type=Path, help="a Verilog netlist or an OpenROAD database (.odb)")
    parser.add_argument("--banned", type=Path, default=Path("build/kit/banned_cells.txt"))
    args = parser.parse_args()

    def fail(message):
        print(f"banned cells: FAIL: {message}")
        sys.exit(1)

    if not args.banned.is_file():
        fail(f"no banned-cell list {args.banned}")
    banned = args.banned.read_text().split()
    if not banned:
        fail(f"{args.banned} lists no cell")
    if not args.design.is_file():
        fail(f"no design {args.design}")

    # The database is read inside OpenROAD's own Python.
    if args.design.suffix == ".odb":
        try:
            masters = database_masters(args.design)
        except ImportError:
            command = ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", __file__, *sys.argv[1:]]
            sys.exit(subprocess.run(command).returncode)
    else:
        masters = netlist_masters(args.design)

    total = sum(masters.values())
    if not total:
        fail(f"{args.design} holds no instance")
    found = {name: masters[name] for name in banned if masters[name]}
    for name, count in sorted(found.items(), key=lambda item: -item[1]):
        print(f"  {name:24} {count}")
    if found:
        fail(f"{sum(found.values())} of {total} instances in {args.design} use a banned cell")
    print(f"banned cells: PASS: none of {total} instances in {args.design} uses one of {len(banned)} banned cells")


if __name__ == "__main__":
    main()
