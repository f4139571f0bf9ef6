import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    sys.exit(f"eco1_cones: {message}")


def kit_setting(kit_tcl, key):
    text = Path(kit_tcl).read_text()
    match = re.search(r"^set ::kit\(%s\) (\{[^}]*\}|\S+)" % re.escape(key), text, re.M)
    if not match:
        fail(f"{kit_tcl} has no ::kit({key})")
    return match.group(1).strip("{}").split()


# PIN DIRECTIONS
def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def bus_bits(name, width_text):
    if not width_text:
        return [name]
    high, low = (int(value) for value in width_text.strip("[]").split(":"))
    step = 1 if high < low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    inputs = set()
    outputs = set()
    cells = {}
    for statement in re.split(r";(?=\s)", text):
        statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+)$", statement)
        if declaration:
            kind, width, name = declaration.groups()
            if kind == "inout":
                fail(f"inout port {name} is not handled")
            (inputs if kind == "input" else outputs).update(bus_bits(name, width))
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not handled: {statement[:80]}")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(":
            fail(f"unparsed statement: {statement[:80]}")
        master = tokens[0]
        name = net_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"unparsed connection of {name}: {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 3
            while tokens[position] != ")" or depth > 0:
                token = tokens[position]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token != ",":
                    nets.append(net_name(token))
                position += 1
            position += 1
            pins[pin] = nets
        if tokens[-1] != ")":
            fail(f"unparsed end of {name}")
        cells[name] = (master, pins)
    return inputs, outputs, cells


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
    parser.add_argument("--expect", type=int, required=True, help="number of changed registers")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lefs = kit_setting(arguments.kit, "cell_lefs") + kit_setting(arguments.kit, "macro_lefs")
    directions = read_directions(lefs)
    macros = set(kit_setting(arguments.kit, "macros"))
    inputs, outputs, cells = read_netlist(arguments.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail(f"cell {name} is a {master}, which no LEF describes")
        for pin, nets in pins.items():
            if pin not in directions[master] and f"{pin}[0]" not in directions[master]:
                fail(f"{master} has no pin {pin}")
            for bit, net in pin_bits(pin, nets):
                if directions[master].get(bit, directions[master].get(pin)) == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, bit)
    for port in inputs:
        if port in drivers:
            fail(f"input port {port} is also driven by {drivers[port][0]}")
        drivers[port] = None

    pattern = re.compile(arguments.registers)
    registers = sorted(name for name in cells if pattern.fullmatch(name))
    if len(registers) != arguments.expect:
        fail(f"{len(registers)} registers match {arguments.registers}, expected {arguments.expect}")

    # Walk back from each D pin
    cone = {}
    boundaries = {}
    stack = []
    for register in registers:
        master, pins = cells[register]
        if not SEQUENTIAL.match(master) or "D" not in pins:
            fail(f"{register} is a {master} without a D pin")
        stack.append(pins["D"][0])
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"\d+'[bhdo].*", net):
            fail(f"constant {net} in a cone; only tie cells are handled")
        if net not in drivers:
            fail(f"net {net} has no driver")
        driver = drivers[net]
        if driver is None:
            boundaries[net] = ("port", net, "")
            continue
        name, bit = driver
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundaries[net] = ("register", name, bit)
        elif master in macros:
            boundaries[net] = ("macro", name, bit)
        else:
            cone[name] = (master, pins)
            if TIE.match(master):
                continue
            for pin, nets in pins.items():
                if directions[master].get(pin) == "input":
                    stack.extend(nets)

    # OUTPUT
    # Every net of the cones is either a boundary, found in the database by its driver, or new.
    new_nets = {}
    for name, (master, pins) in sorted(cone.items()):
        for pin, nets in pins.items():
            for net in nets:
                if net not in boundaries and net not in new_nets:
                    new_nets[net] = f"{arguments.prefix}net{len(new_nets)}"
    with open(arguments.out, "w") as out:
        for net, (kind, owner, bit) in sorted(boundaries.items()):
            out.write(f"boundary {new_nets.get(net, net)} {kind} {owner} {bit}\n".rstrip() + "\n")
        for index, (name, (master, pins)) in enumerate(sorted(cone.items())):
            connections = " ".join(f"{pin}={new_nets.get(nets[0], nets[0])}" for pin, nets in sorted(pins.items()) if nets)
            out.write(f"cell {arguments.prefix}cell{index} {master} {connections}\n")
        for register in registers:
            net = cells[register][1]["D"][0]
            out.write(f"register {register} D {new_nets.get(net, net)}\n")

    masters = {}
    for master, _ in cone.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"eco1_cones: {len(registers)} registers, {len(cone)} cone cells, {len(new_nets)} new nets, "
          f"{len(boundaries)} boundaries "
          f"({sum(1 for kind, _, _ in boundaries.values() if kind == 'register')} registers, "
          f"{sum(1 for kind, _, _ in boundaries.values() if kind == 'port')} ports, "
          f"{sum(1 for kind, _, _ in boundaries.values() if kind == 'macro')} macro pins)")


if __name__ == "__main__":
    main()
