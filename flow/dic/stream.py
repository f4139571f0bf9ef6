import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

# The SRAM macros have no layout in the kit and stay empty cells, which sign-off reads as black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram")


def kit_setting(kit_tcl, key):
    text = Path(kit_tcl).read_text()
    match = re.search(r"^set ::kit\(%s\) (\{[^}]*\}|\S+)" % re.escape(key), text, re.M)
    if not match:
        sys.exit(f"stream: {kit_tcl} has no ::kit({key})")
    return match.group(1).strip("{}").split()


def main(def_file, gds_file, kit_tcl="build/kit/kit.tcl"):
    for path in (def_file, kit_tcl):
        if not Path(path).is_file():
            sys.exit(f"stream: missing {path}")
    tech_file = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyt"
    if not tech_file.is_file():
        sys.exit(f"stream: missing {tech_file}")

    # LAYER MAP AND LEF FILES
    # The platform's layer map is used as it is. Its LEF paths are relative to the DEF, so the
    # kit's LEF files are named here with absolute paths, or the vias would be lost.
    technology = kdb.Technology()
    technology.load(str(tech_file))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [kit_setting(kit_tcl, "tech_lef")[0]] + kit_setting(kit_tcl, "cell_lefs") + kit_setting(kit_tcl, "macro_lefs")
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The cells drawn from LEF are emptied and filled from the kit's GDS. Via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in kit_setting(kit_tcl, "gds"):
        layout.read(gds)

    stream = kdb.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(top.name)
    stream_top.copy_tree(top)

    errors = 0
    empty = []
    for cell in stream.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.search(cell.name):
                empty.append(cell.name)
            else:
                print(f"stream: cell {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    stream.write(gds_file)
    print(f"stream: {gds_file}, {stream.cells()} cells, black boxes: {' '.join(sorted(empty))}")


# SRAM CHECK
# The GDS must hold every SRAM of the placement list as an instance of its master, with the same
# orientation and origin, and nothing else of that master.
ORIENTATIONS = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270",
                "MX": "m0", "MXR90": "m45", "MY": "m90", "MYR90": "m135"}
CODES = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]


def check(gds_file, srams_file):
    for path in (gds_file, srams_file):
        if not Path(path).is_file():
            sys.exit(f"stream: missing {path}")
    expected = []
    for line in Path(srams_file).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, master, orient, x, y = line.split()[:5]
        expected.append((master, ORIENTATIONS.get(orient, orient), f"{float(x):.3f}", f"{float(y):.3f}"))

    layout = kdb.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["dic"]:
        sys.exit(f"stream: {gds_file} has top cells {tops}, not dic")
    top = layout.top_cell()
    masters = {master for master, *_ in expected}
    found = []
    black_boxes = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name not in masters and not EMPTY_ALLOWED.search(cell.name):
            continue
        trans = instance.dcplx_trans
        orient = CODES[instance.trans.rot]
        found.append((cell.name, orient, f"{trans.disp.x:.3f}", f"{trans.disp.y:.3f}"))
    for master in sorted(masters):
        index = layout.cell_by_name(master) if layout.has_cell(master) else None
        if index is not None and layout.cell(index).is_empty():
            black_boxes.append(master)

    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    for item in missing:
        print(f"stream: no {' '.join(item)} in the GDS")
    for item in extra:
        print(f"stream: {' '.join(item)} in the GDS is not in {srams_file}")
    if missing or extra or len(found) != len(expected):
        sys.exit(f"stream: {gds_file} does not hold the SRAMs of {srams_file}")
    counts = {master: sum(1 for item in found if item[0] == master) for master in sorted(masters)}
    print(f"stream: {gds_file} holds {len(found)} SRAM instances as placed "
          f"({', '.join(f'{count} {master}' for master, count in counts.items())}), "
          f"empty cells: {' '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        check(*sys.argv[2:])
    elif len(sys.argv) in (3, 4):
        main(*sys.argv[1:])
    else:
        sys.exit("usage: stream.py FINAL.def OUT.gds [kit.tcl] | stream.py check OUT.gds SRAM_LIST")
