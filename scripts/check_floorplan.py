import argparse
import re
import sys
from pathlib import Path

import odb

DIE = (292.68, 146.34)      # fixed outline, um
HALO = 1.08                 # row keep-out around each macro, um
MIN_ROW = 14.0              # shortest row segment that may remain, um
STACK_GAP = 0.096           # between stacked macros (two M4 tracks), um
NORTH_BAND_MAX = 15.0       # bank rows reach within this of the north core edge, um
SOUTH_BAND_MIN = 40.0       # the south band under the bank rows is at least this tall, um
TOP_SIGNAL_LEVEL = 7        # M7
SCAN_CHAINS = 8

SLOT = "fakeram_256x64"
TAG = "fakeram7_256x32"
BTB_DATA = "fakeram7_64x256"
BTB_TAG = "fakeram7_64x28"


class InputError(Exception):
    pass


# INPUTS
def kit_lefs(kit_tcl):
    text = Path(kit_tcl).read_text()
    values = {}
    for key in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(r"^set ::kit\(%s\) (\{[^}]*\}|\S+)" % key, text, re.M)
        if not match:
            raise InputError(f"{kit_tcl}: no ::kit({key})")
        values[key] = match.group(1).strip("{}").split()
    return values["tech_lef"] + values["cell_lefs"] + values["macro_lefs"]


def load(path, kit_tcl):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    elif path.suffix == ".def":
        for lef in kit_lefs(kit_tcl):
            if not Path(lef).is_file():
                raise InputError(f"missing LEF {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(path))
    else:
        raise InputError(f"{path}: neither .odb nor .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path}: no design read")
    return chip.getBlock()


def read_pin_order(path):
    order = {"south": [], "north": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) < 3 or words[0] not in order:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        for word in words[2:]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                low, high = int(bus.group(2)), int(bus.group(3))
                order[words[0]] += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            elif re.fullmatch(r"\w+(\[\d+\])?", word):
                order[words[0]].append(word)
            else:
                raise InputError(f"{path}:{number}: cannot read '{word}'")
    return order


def signal_layers(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", text, re.M)
    if not match:
        raise InputError(f"{path}: no set_routing_layers -signal ... -clock ...")
    return [int(name[1:]) for name in match.groups()]


# GEOMETRY
def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [um(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP")


# ITEMS
def check_utilization(block):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    if core_area <= 0:
        return False, "no core area"
    value = 100.0 * area / core_area
    # The outline is fixed, so the utilization follows the netlist and is reported only.
    return True, f"{value:.1f} % of the {core_area:.0f} um2 core (46 % for the netlist frozen with the outline)"


def check_outline(block):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ok = abs(width - DIE[0]) < 0.001 and abs(height - DIE[1]) < 0.001
    return ok, f"die {width:.2f} x {height:.2f} um, {width * height:.0f} um2 (fixed outline {DIE[0]:.2f} x {DIE[1]:.2f})"


def macro_roles(block):
    roles = {}
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name, cell = inst.getName(), master.getName()
        slot = re.match(r"u_slot_w([01])_s([0-7])\.", name)
        tag = re.match(r"u_tag_w([01])\.", name)
        data = re.match(r"u_btb_data_(lo|hi)\.", name)
        if cell == SLOT and slot:
            key = ("slot", int(slot.group(1)), int(slot.group(2)))
        elif cell == TAG and tag:
            key = ("tag", int(tag.group(1)))
        elif cell == BTB_DATA and data:
            key = ("btb_data", data.group(1))
        elif cell == BTB_TAG and name.startswith("u_btb_tag."):
            key = ("btb_tag",)
        else:
            problems.append(f"{name} ({cell}) has no planned place")
            continue
        if key in roles:
            problems.append(f"{name} repeats {key}")
        roles[key] = inst
    expected = [("slot", w, s) for w in (0, 1) for s in range(8)] + [("tag", 0), ("tag", 1)] \
        + [("btb_data", "lo"), ("btb_data", "hi"), ("btb_tag",)]
    for key in expected:
        if key not in roles:
            problems.append(f"no macro for {key}")
    return roles, problems


def check_macros(block):
    roles, problems = macro_roles(block)
    if problems:
        return False, "; ".join(problems)
    core = box(block, block.getCoreArea())
    m4_pitch = block.getTech().findLayer("M4").getPitch()
    near = 0.01

    def bb(key):
        return box(block, roles[key].getBBox())

    for key, inst in roles.items():
        if key[0] == "slot":
            planned = "MY" if key[2] % 2 == 0 else "R0"
        elif key[0] == "btb_data":
            planned = "MY"
        else:
            planned = "R0"
        if inst.getOrient() != planned:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, planned {planned}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if inst.getBBox().yMin() % m4_pitch:
            problems.append(f"{inst.getName()} is off the M4 pitch, so its pins are off track")
        x0, y0, x1, y1 = bb(key)
        if x0 < core[0] - near or x1 > core[2] + near or y0 < core[1] - near or y1 > core[3] + near:
            problems.append(f"{inst.getName()} leaves the core")

    # bank rows and columns
    for slot in range(8):
        low, high = bb(("slot", 0, slot)), bb(("slot", 1, slot))
        if abs(low[0] - high[0]) > near or abs(high[1] - low[3] - STACK_GAP) > near:
            problems.append(f"way 1 of slot {slot} does not stand {STACK_GAP} um above way 0")
    for way in (0, 1):
        feet = {round(bb(("slot", way, s))[1], 3) for s in range(8)}
        if len(feet) != 1:
            problems.append(f"way {way} banks are not in one row")
    columns = [bb(("slot", 0, s)) for s in range(4)] + [bb(("btb_data", "lo")), bb(("tag", 0))] \
        + [bb(("slot", 0, s)) for s in range(4, 8)]
    if any(columns[i][0] >= columns[i + 1][0] for i in range(len(columns) - 1)):
        problems.append("columns are not slot 0 to 3, BTB data, tags, slot 4 to 7 from west to east")
    for pair in range(4):
        even, odd = bb(("slot", 0, 2 * pair)), bb(("slot", 0, 2 * pair + 1))
        if odd[0] - even[2] < MIN_ROW + 2 * HALO:
            problems.append(f"slots {2 * pair} and {2 * pair + 1} face a channel under {MIN_ROW + 2 * HALO} um")
    if abs(bb(("slot", 0, 0))[0] - core[0]) > near or abs(bb(("slot", 0, 7))[2] - core[2]) > near:
        problems.append("slots 0 and 7 do not stand on the core edge")
    rows_top = bb(("slot", 1, 0))[3]
    rows_foot = bb(("slot", 0, 0))[1]
    if core[3] - rows_top > NORTH_BAND_MAX:
        problems.append(f"bank rows end {core[3] - rows_top:.2f} um below the north edge")
    if rows_foot - core[1] < SOUTH_BAND_MIN:
        problems.append(f"the south band is only {rows_foot - core[1]:.2f} um")

    # centre column
    data_lo, data_hi = bb(("btb_data", "lo")), bb(("btb_data", "hi"))
    tag0, tag1, btb_tag = bb(("tag", 0)), bb(("tag", 1)), bb(("btb_tag",))
    if abs(data_lo[0] - data_hi[0]) > near or abs(data_hi[1] - data_lo[3] - STACK_GAP) > near:
        problems.append(f"the BTB data banks are not stacked {STACK_GAP} um apart")
    if abs(tag0[0] - tag1[0]) > near or abs(tag1[1] - tag0[3] - STACK_GAP) > near:
        problems.append(f"the tag banks are not stacked {STACK_GAP} um apart")
    if abs(btb_tag[0] - tag0[0]) > near or abs(tag0[1] - btb_tag[3] - STACK_GAP) > near:
        problems.append(f"the BTB tag bank is not {STACK_GAP} um below the tag banks")
    for name, top in (("BTB data", data_hi[3]), ("tag", tag1[3])):
        if core[3] - top > um(block, m4_pitch) + near:
            problems.append(f"the {name} stack does not start at the north core edge")
    if data_lo[1] < rows_foot - near or btb_tag[1] < rows_foot - near:
        problems.append("the centre column reaches into the south band")
    if tag0[0] - data_lo[2] < MIN_ROW + 2 * HALO:
        problems.append("the control channel is too narrow")

    if problems:
        return False, "; ".join(problems)
    return True, f"{len(roles)} macros in their planned places and orientations"


def check_keepouts(block):
    macros = [box(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    rows = 0
    for row in block.getRows():
        rows += 1
        x0, y0, x1, y1 = box(block, row.getBBox())
        if x1 - x0 < MIN_ROW - 0.001:
            problems.append(f"row {row.getName()} is {x1 - x0:.2f} um long")
        for m in macros:
            if x0 < m[2] + HALO - 0.001 and x1 > m[0] - HALO + 0.001 \
                    and y0 < m[3] + HALO - 0.001 and y1 > m[1] - HALO + 0.001:
                problems.append(f"row {row.getName()} enters the keep-out of a macro at ({m[0]:.2f}, {m[1]:.2f})")
                break
    if rows == 0:
        return False, "no rows"
    if problems:
        return False, f"{len(problems)} rows: " + "; ".join(problems[:5])
    return True, f"{rows} rows, none under {MIN_ROW} um and none within {HALO} um of a macro"


def check_pins(block, order):
    die = box(block, block.getDieArea())
    placed = {"south": [], "north": []}
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            problems.append(f"{name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        x0, y0, x1, y1 = box(block, shape)
        level = shape.getTechLayer().getRoutingLevel()
        if level < 1 or level > TOP_SIGNAL_LEVEL:
            problems.append(f"{name} is on {shape.getTechLayer().getName()}")
        if abs(y0 - die[1]) < 0.001:
            placed["south"].append(((x0 + x1) / 2, name))
        elif abs(y1 - die[3]) < 0.001:
            placed["north"].append(((x0 + x1) / 2, name))
        else:
            problems.append(f"{name} is not on the south or north edge")
    for edge in ("south", "north"):
        names = [name for _, name in sorted(placed[edge])]
        if names != order[edge]:
            first = next((i for i, (a, b) in enumerate(zip(names, order[edge])) if a != b),
                         min(len(names), len(order[edge])))
            seen = names[first] if first < len(names) else "nothing"
            wanted = order[edge][first] if first < len(order[edge]) else "nothing"
            problems.append(f"{edge} edge: pin {first} from the west is {seen}, the pin order gives {wanted}")
    if problems:
        return False, "; ".join(problems[:6])
    return True, f"{len(placed['south'])} south and {len(placed['north'])} north pins in the pin order, on M1 to M{TOP_SIGNAL_LEVEL}"


def check_layers(block, setup_layers):
    problems = []
    if max(setup_layers) > TOP_SIGNAL_LEVEL:
        problems.append(f"the flow routes signals up to M{max(setup_layers)}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        continue
                    level = shape.getTechLayer().getRoutingLevel()
                    length = um(block, max(shape.getDX(), shape.getDY()))
                    if 2 < level < 8 and length > 2.0:
                        problems.append(f"{net.getName()} strap on {shape.getTechLayer().getName()}")
                        break
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in _wire_layers(wire):
            if layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                problems.append(f"{net.getName()} routes on {layer.getName()}")
    if problems:
        return False, "; ".join(problems[:6])
    return True, f"signals on M{min(setup_layers)} to M{max(setup_layers)}, no supply strap between the rails and M8"


def check_grid(block):
    problems = []
    counts = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            problems.append(f"no net {name}")
            continue
        straps = {"M8": 0, "M9": 0}
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer not in straps:
                    continue
                along = shape.getDX() if layer == "M8" else shape.getDY()
                across = shape.getDY() if layer == "M8" else shape.getDX()
                if um(block, along) > 2.0 and along > across:
                    straps[layer] += 1
        pins = sum(1 for bterm in net.getBTerms() for bpin in bterm.getBPins()
                   for pin_box in bpin.getBoxes() if pin_box.getTechLayer().getName() == "M9")
        for layer, count in straps.items():
            if count == 0:
                problems.append(f"{name} has no {layer} strap")
        if pins == 0:
            problems.append(f"{name} has no pin on M9")
        counts.append(f"{name} {straps['M8']} on M8 and {straps['M9']} on M9 ({pins} pins)")
    if problems:
        return False, "; ".join(problems)
    return True, "supply straps " + ", ".join(counts)


def _wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layers.add(decoder.getLayer())
        opcode = decoder.next()
    return layers


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        return False, f"{len(plain)} flip-flops are not scan flip-flops"
    if not flops:
        return False, "no scan flip-flops"
    on_chain = set()
    chains = 0
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            continue
        net, visited, length = port.getNet(), set(), 0
        while net is not None and net.getId() not in visited:
            visited.add(net.getId())
            if any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms()):
                if length:
                    chains += 1
                break
            net = _next_on_chain(net, on_chain)
            length += 1
    if chains != SCAN_CHAINS or len(on_chain) != len(flops):
        return False, f"{chains} of {SCAN_CHAINS} chains stitched, {len(on_chain)} of {len(flops)} scan flip-flops on a chain"
    return True, f"{chains} chains hold all {len(flops)} scan flip-flops"


def _next_on_chain(net, on_chain):
    # Follows the net to the SI pin of a scan flip-flop, through buffers and inverters.
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and master.startswith("SDF") and inst.getId() not in on_chain:
            on_chain.add(inst.getId())
            return inst.findITerm("QN").getNet()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and iterm.isInputSignal():
            outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
            if outputs and outputs[0].getNet() is not None:
                return outputs[0].getNet()
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database or DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="database or DEF after placement")
    parser.add_argument("--pin-order", default="flow/dic/pin_order.txt")
    parser.add_argument("--setup", default="flow/dic/setup.tcl")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--pending", help="rows whose first word names an item that may fail")
    args = parser.parse_args(sys.argv[1:])

    pending = set()
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])

    order = read_pin_order(args.pin_order)
    setup_layers = signal_layers(args.setup)
    floorplan = load(args.floorplan, args.kit)
    placed = floorplan if args.placed == args.floorplan else load(args.placed, args.kit)

    items = [
        ("utilization", lambda: check_utilization(floorplan)),
        ("outline", lambda: check_outline(placed)),
        ("macros", lambda: check_macros(placed)),
        ("keepouts", lambda: check_keepouts(placed)),
        ("pins", lambda: check_pins(placed, order)),
        ("layers", lambda: check_layers(placed, setup_layers)),
        ("grid", lambda: check_grid(placed)),
        ("scan", lambda: check_scan(placed)),
    ]
    passed = failed = 0
    waiting = []
    for name, item in items:
        key = f"check_floorplan.{name}"
        ok, detail = item()
        if ok and key in pending:
            print(f"FAIL {key}: passes but is listed as pending; remove the row")
            failed += 1
        elif ok:
            print(f"PASS {key}: {detail}")
            passed += 1
        elif key in pending:
            print(f"PENDING {key}: {detail}")
            waiting.append(key)
        else:
            print(f"FAIL {key}: {detail}")
            failed += 1
    if waiting:
        print(f"check_floorplan: pending {' '.join(waiting)}")
    print(f"check_floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"check_floorplan: error: {error}")
        sys.exit(2)
