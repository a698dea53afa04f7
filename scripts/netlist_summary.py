#!/usr/bin/env python3
"""Cell counts and area of a flat gate netlist, in total and by top-level instance, with a latch check."""

import argparse
import collections
import re
import sys

Cell = collections.namedtuple("Cell", "area kind inputs outputs")


def liberty_cells(path):
    """{name: Cell} from a Liberty file; kind is register, latch, clock_gate, buffer, tie, physical, macro or logic."""
    text = open(path, errors="replace").read()
    closing, opened = {}, []
    for brace in re.finditer(r"[{}]", text):
        if brace[0] == "{":
            opened.append(brace.start())
        else:
            closing[opened.pop()] = brace.start()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = text[match.end():closing[match.end() - 1]]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        area = float(area[1]) if area else 0.0
        pins = {}
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
            group = text[match.end() + pin.end():closing[match.end() + pin.end() - 1]]
            group = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", group))
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
            name = re.sub(r"\[.*", "", pin[2])
            pins.setdefault(name, (direction[1] if direction else "", function[1].strip().strip("()") if function else None))
        inputs = {name for name, (way, _) in pins.items() if way == "input"}
        outputs = {name for name, (way, _) in pins.items() if way == "output"}
        functions = [function for name, (way, function) in pins.items() if way == "output" and function]
        if "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif re.search(r"\b(ff|ff_bank)\s*\(", body):
            kind = "register"
        elif re.search(r"\bis_macro_cell\s*:\s*true", body) or "memory" in body and not functions:
            kind = "macro"
        elif not outputs:
            kind = "physical"
        elif functions and all(function in ("0", "1") for function in functions):
            kind = "tie"
        elif len(inputs) == 1 and functions == [next(iter(inputs))]:
            kind = "buffer"
        else:
            kind = "logic"
        cells[match[1]] = Cell(area, kind, inputs, outputs)
    return cells


def instances(path, top):
    """[(master, name, {pin: net})] of the top module."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if match[1] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match[3])}
        found.append((match[1], match[2].lstrip("\\").strip(), pins))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--allow-latch", action="append", default=[], help="instance name pattern (fnmatch) of an allowed latch")
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        for name, cell in liberty_cells(path).items():
            library.setdefault(name, cell)

    placed = instances(args.netlist, args.top)
    unknown = sorted({master for master, _, _ in placed if master not in library})
    if unknown:
        sys.exit(f"{args.netlist}: cells without a Liberty view: {' '.join(unknown[:10])}")

    # Made-up gate names carry no module, so each takes the module of the first named cell that it feeds.
    driver = {}
    for index, (master, name, pins) in enumerate(placed):
        for pin, net in pins.items():
            if pin in library[master].outputs and net:
                driver[net] = index
    owner = {}
    named = [index for index, (_, name, _) in enumerate(placed) if "." in name]
    for index in named:
        owner[index] = placed[index][1].split(".")[0]
    for index in named:
        stack = [index]
        while stack:
            current = stack.pop()
            master, _, pins = placed[current]
            for pin, net in pins.items():
                source = driver.get(net)
                if pin in library[master].inputs and source is not None and source not in owner:
                    owner[source] = owner[index]
                    stack.append(source)

    counts = collections.Counter()
    area = collections.Counter()
    modules = collections.defaultdict(lambda: [0, 0.0, 0.0])
    latches = []
    for index, (master, name, _) in enumerate(placed):
        cell = library[master]
        counts[cell.kind] += 1
        area[cell.kind] += cell.area
        module = modules[owner.get(index, "(top)")]
        module[0] += 1
        module[1 if cell.kind != "macro" else 2] += cell.area
        if cell.kind == "latch" and not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in args.allow_latch):
            latches.append(name)

    logic = sum(counts[kind] for kind in ("logic", "register", "latch", "clock_gate"))
    print(f"netlist {args.netlist}")
    print(f"cells {sum(counts.values())}")
    print(f"logic_cells {logic} (without buffers, ties, macros and physical cells)")
    for kind in sorted(counts):
        print(f"  {kind:<11} {counts[kind]:>7} {area[kind]:>14.1f} um2")
    print(f"area {sum(area.values()):.1f} um2, standard cells {sum(area.values()) - area['macro']:.1f} um2")
    print()
    print(f"{'module':<16} {'cells':>7} {'cell area um2':>14} {'macro area um2':>15}")
    for name, (count, cells, macros) in sorted(modules.items(), key=lambda item: -item[1][1]):
        print(f"{name:<16} {count:>7} {cells:>14.1f} {macros:>15.1f}")
    if latches:
        print(f"\nlatches: {len(latches)}, such as {' '.join(latches[:5])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
