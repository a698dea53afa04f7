#!/usr/bin/env python3
import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    sys.exit(f"eco_apply: {message}")


# LIBERTY PINS
def read_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
        name = match.group(1)
        start = match.end()
        end = text.find("\n    cell (", start)
        body = text[start:end if end > 0 else len(text)]
        directions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[pin.end():pin.end() + 4000])
            directions[pin.group(1)] = direction.group(1) if direction else "input"
        pins[name] = directions
    return pins


# NETLIST
# Each instance keeps its text span, so that only the instances that the map touches are written again.
INSTANCE = re.compile(r"^  (sky130_\S+)\s+(\\\S+|\S+)\s+\((.*?)\n  \);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = {"master": master, "name": name, "pins": pins, "span": match.span()}
    return text, instances


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) or net.startswith("\\") else "\\" + net


def spelled(net):
    return net + " " if net.startswith("\\") else net


# MAP
def read_map(path):
    cells = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell" and len(words) >= 4:
            connections = {}
            for word in words[3:]:
                pin, _, net = word.partition("=")
                if not net or pin in connections:
                    fail(f"{path}:{number}: '{word}' is not PIN=NET once a pin")
                connections[pin] = net
            cells.append({"name": words[1], "kind": words[2], "pins": connections, "line": number})
        elif words[0] == "move" and len(words) == 3:
            moves.append({"pin": words[1], "net": words[2], "line": number})
        else:
            fail(f"{path}:{number}: not a cell or move line")
    return cells, moves


def main():
    parser = argparse.ArgumentParser(description="Apply an ECO map of added cells and moved pins to a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("--lib", required=True, help="Liberty file of the cells, for their pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the change's new nets, such as eco2_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    new_prefix = args.prefix

    library = read_pins(args.lib)
    text, instances = read_netlist(args.netlist)
    cells, moves = read_map(args.map)

    ports = set()
    header = re.search(rf"^module {re.escape(args.top)}\b.*?;\n(.*?)^  wire", text, re.S | re.M)
    if not header:
        fail(f"{args.netlist} has no module {args.top}")
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)

    # BASE NETS
    ties = {}
    for instance in instances.values():
        if instance["master"] == PREFIX + "conb_1":
            for pin, value in (("HI", "1"), ("LO", "0")):
                if pin in instance["pins"]:
                    ties.setdefault(value, instance["pins"][pin])

    def base_net(reference, line):
        if reference.startswith("port:"):
            port = reference[5:]
            if port not in ports:
                fail(f"map line {line}: no port {port}")
            return port
        if reference.startswith("tie:"):
            if reference[4:] not in ties:
                fail(f"map line {line}: the netlist has no tie cell for {reference}")
            return ties[reference[4:]]
        if reference.startswith(new_prefix):
            return None
        instance_name, _, pin = reference.rpartition("/")
        instance = instances.get(instance_name)
        if instance is None:
            fail(f"map line {line}: no instance {instance_name}")
        if pin not in instance["pins"]:
            fail(f"map line {line}: {instance_name} has no connected pin {pin}")
        return instance["pins"][pin]

    # NEW CELLS
    drivers = {}
    loads = {}
    new_names = set()
    for cell in cells:
        master = PREFIX + cell["kind"]
        if master not in library:
            fail(f"map line {cell['line']}: no cell {master} in {args.lib}")
        if cell["name"] in instances or cell["name"] in new_names:
            fail(f"map line {cell['line']}: the name {cell['name']} is taken")
        new_names.add(cell["name"])
        directions = library[master]
        if set(cell["pins"]) != set(directions):
            fail(f"map line {cell['line']}: {master} has pins {sorted(directions)}, the map gives {sorted(cell['pins'])}")
        for pin, reference in cell["pins"].items():
            if directions[pin] == "output":
                if not reference.startswith(new_prefix):
                    fail(f"map line {cell['line']}: output {pin} must drive a new net, not {reference}")
                if reference in drivers:
                    fail(f"map line {cell['line']}: {reference} has two drivers")
                drivers[reference] = cell["name"]
            else:
                loads.setdefault(reference, []).append(cell["name"])
                cell.setdefault("base", {})[pin] = base_net(reference, cell["line"])
    for reference, users in loads.items():
        if reference.startswith(new_prefix) and reference not in drivers:
            fail(f"the new net {reference} has no driver")
    for reference in drivers:
        if reference not in loads and reference not in [move["net"] for move in moves]:
            fail(f"the new net {reference} drives nothing")

    # MOVES
    # A moved port keeps its name on the new driver's net; its old net is renamed, and the map's references to the
    # port's base net follow it.
    renamed = {}
    moved_pins = {}
    aliases = {}
    for move in moves:
        if move["net"] not in drivers:
            fail(f"map line {move['line']}: {move['net']} is not a new cell's output")
        if move["pin"] in moved_pins:
            fail(f"map line {move['line']}: {move['pin']} is moved twice")
        if move["pin"].startswith("port:"):
            port = move["pin"][5:]
            if port not in ports:
                fail(f"map line {move['line']}: no port {port}")
            renamed[port] = new_prefix + "base_" + re.sub(r"\W", "_", port).strip("_")
            aliases[move["net"]] = port
        else:
            base_net(move["pin"], move["line"])
        moved_pins[move["pin"]] = move["net"]

    def final_net(reference, base):
        if reference.startswith(new_prefix):
            return aliases.get(reference, reference)
        return renamed.get(base, base)

    # WRITE
    changed = {}
    for instance_name, instance in instances.items():
        pins = dict(instance["pins"])
        touched = False
        for pin, net in pins.items():
            if net in renamed:
                pins[pin] = renamed[net]
                touched = True
            key = f"{instance_name}/{pin}"
            if key in moved_pins:
                pins[pin] = aliases.get(moved_pins[key], moved_pins[key])
                touched = True
        if touched:
            changed[instance_name] = pins

    pieces = []
    position = 0
    for instance_name, pins in sorted(changed.items(), key=lambda item: instances[item[0]]["span"][0]):
        instance = instances[instance_name]
        start, end = instance["span"]
        pieces.append(text[position:start])
        connections = ",\n".join(f"    .{pin}({spelled(verilog_name(net))})" for pin, net in pins.items())
        pieces.append(f"  {instance['master']} {spelled(instance['name'])} (\n{connections}\n  );\n")
        position = end
    rest = text[position:]
    end_of_module = rest.rfind("endmodule")
    pieces.append(rest[:end_of_module])

    new_nets = sorted({net for net in list(drivers) + list(loads) if net.startswith(new_prefix) and net not in aliases}
                      | set(renamed.values()))
    for cell in cells:
        connections = []
        for pin, reference in cell["pins"].items():
            net = final_net(reference, cell.get("base", {}).get(pin))
            connections.append(f"    .{pin}({spelled(verilog_name(net))})")
        pieces.append(f"  {PREFIX}{cell['kind']} {cell['name']} (\n" + ",\n".join(connections) + "\n  );\n")
    pieces.append(rest[end_of_module:])
    output = "".join(pieces)

    # Declarations of the new nets go after the last base declaration
    declarations = "".join(f"  wire {net};\n" for net in new_nets)
    last_wire = output.rfind("\n  wire ")
    insert_at = output.index("\n", last_wire + 1) + 1
    output = output[:insert_at] + declarations + output[insert_at:]
    open(args.output, "w").write(output)

    kinds = {}
    for cell in cells:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    print(f"eco_apply: {len(cells)} cells added ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}),"
          f" {len(moved_pins)} pins and ports moved, {len(changed)} base instances rewired, into {args.output}")


if __name__ == "__main__":
    main()
