#!/usr/bin/env python3
"""A copy of a final GDS without the diodes that flow/macro_diodes.tcl placed.

For the record of what those diodes protect: make antenna's check run on the
copy shows the gates that would break the antenna rules without them. The
diodes are the sg13g2_antennanp instances whose outlines match those of the
database's macro_diode_* instances; every other cell stays.

    python3 scripts/remove_macro_diodes.py --gds 6_final.gds --odb 6_final.odb --out copy.gds
"""
import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db


def diode_boxes(odb, work):
    script = work / "diodes.tcl"
    script.write_text(
        "read_db $::env(DIODE_ODB)\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  if {[string match macro_diode_* [$inst getName]]} {\n"
        "    set box [$inst getBBox]\n"
        "    puts \"DIODE [$box xMin] [$box yMin] [$box xMax] [$box yMax]\"\n"
        "  }\n"
        "}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], capture_output=True, text=True,
                            env=dict(os.environ, DIODE_ODB=str(odb)))
    if result.returncode != 0:
        sys.exit(f"openroad could not read {odb}")
    return {tuple(int(v) for v in line.split()[1:]) for line in result.stdout.splitlines()
            if line.startswith("DIODE ")}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    boxes = diode_boxes(Path(args.odb), out.parent)
    if not boxes:
        sys.exit("the database has no macro_diode_* instance")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    diode = layout.cell("sg13g2_antennanp")
    if diode is None:
        sys.exit(f"{args.gds} has no sg13g2_antennanp")
    # A diode is matched by the centre of its outline in the database, which its
    # drawn extent in the GDS holds; the drawn extent runs past the outline.
    scale = 0.001 / layout.dbu
    centres = {((x0 + x1) / 2 / 1000, (y0 + y1) / 2 / 1000) for x0, y0, x1, y1 in boxes}
    removed = 0
    for inst in list(top.each_inst()):
        if inst.cell_index != diode.cell_index():
            continue
        box = inst.dbbox()
        c = box.center()
        if any(abs(c.x - x) < 0.5 and abs(c.y - y) < 1.0 for x, y in
               [(x, y) for x, y in centres if abs(x - c.x) < 2 and abs(y - c.y) < 4]):
            inst.delete()
            removed += 1
    print(f"removed {removed} of {len(boxes)} macro diodes")
    if removed != len(boxes):
        sys.exit("not every macro diode was found in the GDS")
    layout.write(str(out))


if __name__ == "__main__":
    main()
