#!/usr/bin/env python3
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
TOLERANCE_NS = 0.005
REFERENCE_TOLERANCE_NS = 0.010  # port budgets against the block's constraints
OUTPUT_LOAD_PF = 0.010  # the constraints' set_load
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
SIDES = {"north": "N", "south": "S", "east": "E", "west": "W"}

failures = []


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures.append(item)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        sys.exit(f"read_views: {name} is not set")
    return default


def expand_bus(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# LEF

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([\d.-]+) ([\d.-]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def read_die(def_path):
    units = None
    with open(def_path) as lines:
        for line in lines:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ValueError("DIEAREA before UNITS")
                x0, y0, x1, y1 = (float(word) / units for word in words[1:5])
                return x0, y0, x1, y1
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError("no DIEAREA")


def pin_sides(shapes, width, height):
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0.0005:
            sides.add("W")
        if x1 >= width - 0.0005:
            sides.add("E")
        if y0 <= 0.0005:
            sides.add("S")
        if y1 >= height - 0.0005:
            sides.add("N")
    return sides


# The pin table of the integration notes: side, layer and pin names, each name a pattern in double back quotes.
def read_pin_table(notes):
    text = Path(notes).read_text()
    section = re.search(r"^Pins\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.S | re.M)
    if not section:
        raise ValueError("no Pins section")
    rows = []
    for row in re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        rows.append(cells)
    header = [cell.lower() for cell in rows[0]]
    if header[:3] != ["side", "layer", "pins"]:
        raise ValueError(f"the pin table's columns are {rows[0]}")
    table = []
    for side, layer, names in (row[:3] for row in rows[1:]):
        edges = {SIDES[word] for word in re.findall(r"[a-z]+", side.lower()) if word in SIDES}
        patterns = re.findall(r"``([^`]+)``", names)
        if not edges or not patterns:
            raise ValueError(f"cannot read the row {side} | {layer} | {names}")
        table.append({"sides": edges, "layer": layer.strip("`"), "patterns": patterns, "pins": 0})
    return table


def check_lef(lef, die, notes):
    width, height = lef["size"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report(abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001 and lef["origin"] == (0.0, 0.0)
           and die[:2] == (0.0, 0.0),
           "lef outline", f"{width} x {height} um at {lef['origin']}, die {die_width:.2f} x {die_height:.2f} um")
    table = read_pin_table(notes)
    wrong = []
    for name, pin in sorted(lef["pins"].items()):
        rows = [row for row in table if any(fnmatch.fnmatchcase(name, pattern) for pattern in row["patterns"])]
        if len(rows) != 1:
            wrong.append(f"{name} matches {len(rows)} rows of the notes")
            continue
        row = rows[0]
        row["pins"] += 1
        sides = pin_sides(pin["shapes"], width, height)
        layers = {layer for layer, _ in pin["shapes"]}
        if not sides or not sides <= row["sides"] or layers != {row["layer"]}:
            wrong.append(f"{name} on {''.join(sorted(sides)) or 'no edge'} in {','.join(sorted(layers))}")
    for row in table:
        if row["pins"] == 0:
            wrong.append(f"no pin matches {', '.join(row['patterns'])}")
    report(not wrong, "lef pins", f"{len(lef['pins'])} pins on the edges and layers of the notes" if not wrong
           else "; ".join(wrong[:10]) + (f"; {len(wrong) - 10} more" if len(wrong) > 10 else ""))


# GDS

def check_gds(path, lef):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    report(names == [lef["name"]], "gds top cell", f"{', '.join(names)}")
    if names != [lef["name"]]:
        return
    top = tops[0]
    width, height = lef["size"]
    box = top.dbbox()
    report(abs(box.left) < 0.001 and abs(box.bottom) < 0.001 and abs(box.width() - width) < 0.001
           and abs(box.height() - height) < 0.001, "gds outline", f"{box} against the LEF's {width} x {height} um")

    # Each LEF pin needs its label, its pin shape and drawn metal under it, or the top's wires may stop short.
    wrong = []
    for name, pin in sorted(lef["pins"].items()):
        for layer, rect in pin["shapes"]:
            number = METAL_LAYERS.get(layer)
            if number is None:
                wrong.append(f"{name} on {layer}")
                continue
            area = db.DBox(*rect)
            found = {}
            for purpose, datatype in (("label", 5), ("pin", 16), ("drawing", 20)):
                index = layout.find_layer(number, datatype)
                if index is None:
                    found[purpose] = False
                    continue
                shapes = top.begin_shapes_rec_touching(index, area.to_itype(layout.dbu))
                hit = False
                while not shapes.at_end():
                    shape = shapes.shape()
                    if purpose == "label":
                        hit = shape.is_text() and shape.text_string == name
                    else:
                        hit = shape.is_box() or shape.is_polygon() or shape.is_path()
                    if hit:
                        break
                    shapes.next()
                found[purpose] = hit
            missing = [purpose for purpose, hit in found.items() if not hit]
            if missing:
                wrong.append(f"{name} has no {'/'.join(missing)} on {layer}")
    report(not wrong, "gds pins", f"every LEF pin has its label, pin shape and drawn metal" if not wrong
           else "; ".join(wrong[:10]) + (f"; {len(wrong) - 10} more" if len(wrong) > 10 else ""))


# NETLIST

def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+pru\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError("no module pru")
    ports = set()
    for direction, bus, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                            module.group(2)):
        for name in (word.strip() for word in names.split(",")):
            if bus:
                first, last = (int(number) for number in re.findall(r"\d+", bus))
                ports.update(expand_bus(name, first, last))
            else:
                ports.add(name)
    return ports


# LIBERTY

def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){};:,"]+|[(){};:,]', text)
    position = 0

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                body["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    child.update({"type": name, "arguments": arguments})
                    body["groups"].append(child)
                    position += 1
                else:
                    body["attributes"][name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"cannot read {name} {tokens[position]}")
        return body

    library = group_body()["groups"][0]
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def table_value(table, templates, point):
    template = templates.get(table["arguments"][0], {"attributes": {}})
    axes = []
    for axis in (1, 2, 3):
        variable = template["attributes"].get(f"variable_{axis}")
        if variable is None:
            break
        index = table["attributes"].get(f"index_{axis}", template["attributes"].get(f"index_{axis}"))
        axes.append((variable, numbers(index)))
    values = numbers(table["attributes"]["values"])
    if not axes:
        return values[0]
    for variable, _ in axes:
        if variable not in point:
            raise ValueError(f"no value for {variable}")

    def along(index, at):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= at) - 1))
        return low, low + 1, (at - index[low]) / (index[low + 1] - index[low])

    if len(axes) == 1:
        low, high, fraction = along(axes[0][1], point[axes[0][0]])
        return values[low] + fraction * (values[high] - values[low]) if high != low else values[low]
    rows, columns = axes[0][1], axes[1][1]
    row_low, row_high, row_fraction = along(rows, point[axes[0][0]])
    column_low, column_high, column_fraction = along(columns, point[axes[1][0]])

    def at(row, column):
        return values[row * len(columns) + column]

    first = at(row_low, column_low) + column_fraction * (at(row_low, column_high) - at(row_low, column_low))
    second = at(row_high, column_low) + column_fraction * (at(row_high, column_high) - at(row_high, column_low))
    return first + row_fraction * (second - first)


# An output's own capacitance in the view, which a timer adds to the load outside it
def pin_capacitance(pin, edge):
    attributes = pin["attributes"]
    value = attributes.get(f"{edge}_capacitance", attributes.get("capacitance", "0"))
    return float(value)


# Every arc of the view, as {(port, edge, check, clock): ns}, at the slews and load of the constraints: no input
# transition, so zero slew, and the outputs' set_load.
def liberty_arcs(path):
    library = parse_liberty(path)
    templates = {group["arguments"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    arcs = {}
    pins = set()
    for pin in (group for group in cells[0]["groups"] for group in [group] + group["groups"]
                if group["type"] == "pin"):
        pin_name = pin["arguments"][0]
        pins.add(pin_name)
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin")
            tables = {group["type"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(pin_name, edge, kind.split("_")[0], clock)] = table_value(
                            tables[f"{edge}_constraint"], templates, point)
            elif kind == "rising_edge":
                # The table's load is the whole net's, so the view's own pin capacitance is added to the
                # constraints' load, as a timer does when it reads the view.
                check = "early" if "sdf_cond" in timing["attributes"] else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        load = OUTPUT_LOAD_PF + pin_capacitance(pin, edge)
                        arcs[(pin_name, edge, check, clock)] = table_value(
                            tables[f"cell_{edge}"], templates, dict(point, total_output_net_capacitance=load))
    # A view with one group per output serves early and late alike.
    for (pin_name, edge, check, clock), value in list(arcs.items()):
        if check == "late":
            arcs.setdefault((pin_name, edge, "early", clock), value)
    return arcs, pins


# TIMING SESSION

def timing_session(views, corner, mode, sdc, out_dir):
    log = out_dir / (f"read_views_{corner}.log" if mode == "func" else f"read_views_{mode}_{corner}.log")
    platform = Path(setting("PLATFORM_DIR", f"{setting('FLOW_HOME')}/platforms/sky130hd"))
    environment = dict(os.environ, READ_VIEWS_DIR=str(views), READ_VIEWS_CORNER=corner, READ_VIEWS_MODE=mode,
                       READ_VIEWS_SDC=sdc,
                       READ_VIEWS_TECH_LEF=str(platform / "lef/sky130_fd_sc_hd.tlef"),
                       READ_VIEWS_CELL_LEF=str(platform / "lef/sky130_fd_sc_hd_merged.lef"))
    command = [setting("READ_VIEWS_TIMER", "openroad"), "-exit", "-no_init", "-no_splash",
               "-threads", setting("READ_VIEWS_THREADS", "4"), str(ROOT / "scripts/read_views.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    if status != 0 or "read_views: session end" not in lines:
        raise RuntimeError(f"the timing session failed, see {log}")
    return lines


def session_results(lines):
    stage = "before"
    warnings = {"sdc": [], "spef": []}
    measured = {"derated": {}, "plain": {}}
    results = {"unannotated": None, "drivers": {}, "loadless": {}, "references": {}}
    for line in lines:
        if line == "read_views: sdc begin":
            stage = "sdc"
        elif line == "read_views: sdc end":
            stage = "spef"
        elif line.startswith("read_views: spef unannotated_drivers"):
            results["unannotated"] = int(line.split()[-1])
            stage = "after"
        elif line.startswith("read_views: unannotated "):
            _, _, pin, cell, loads = line.split()
            results["drivers"][pin] = (cell, int(loads))
        elif line.startswith("read_views: loadless "):
            _, _, pin, cell = line.split()
            results["loadless"][pin] = cell
        elif line.startswith("read_views: reference "):
            words = line.split()[2:]
            if len(words) != 8:
                raise ValueError(f"cannot read: {line}")
            clock, view_pin, view_early, view_late, block_pin, block_early, block_late, mean = words
            results["references"][clock] = {
                "view": (view_pin, float(view_early), float(view_late)),
                "block": (block_pin, float(block_early), float(block_late)), "mean": float(mean)}
        elif line.startswith("read_views: port "):
            _, _, kind, port, edge, check, clock, other, value = line.split()
            measured[kind][(port, edge, check, clock)] = (float(value), other)
        elif stage in warnings and re.search(r"\bWARNING\b|\bERROR\b|^Warning|^Error", line):
            warnings[stage].append(line)
    return warnings, measured, results


# Drivers without parasitics must be exactly the outputs and input ports that drive nothing, which have no wire to
# annotate.
def check_unannotated(corner, warnings, results):
    drivers, loadless = results["drivers"], results["loadless"]
    if warnings:
        report(False, f"spef {corner}", "; ".join(warnings[:5]))
        return
    if results["unannotated"] is None or results["unannotated"] != len(drivers):
        report(False, f"spef {corner}", f"the timer reports {results['unannotated']} unannotated drivers, "
               f"{len(drivers)} were listed")
        return
    loaded = sorted(pin for pin, (cell, loads) in drivers.items() if loads > 0)
    stray = sorted(set(drivers) - set(loadless) - set(loaded))
    annotated = sorted(set(loadless) - set(drivers))
    kinds = {}
    for pin, (cell, loads) in drivers.items():
        port = re.sub(r"\[.*", "", pin.rsplit("/", 1)[-1])
        kind = f"{cell.removeprefix('sky130_fd_sc_hd__')}/{port}"
        kinds[kind] = kinds.get(kind, 0) + 1
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
    wrong = []
    if loaded:
        wrong.append(f"{len(loaded)} drive a load ({', '.join(loaded[:5])})")
    if stray:
        wrong.append(f"{len(stray)} are not outputs or inputs that drive nothing ({', '.join(stray[:5])})")
    if annotated:
        wrong.append(f"{len(annotated)} outputs or inputs that drive nothing are annotated ({', '.join(annotated[:5])})")
    detail = (f"read on pru.v with no warning; {len(drivers)} drivers without parasitics, exactly the outputs and "
              f"inputs that drive nothing: {counts}")
    report(not wrong, f"spef {corner}", detail if not wrong else "; ".join(wrong))


# Every port budget of an SDC as (port, direction, min or max, clock, reference pin)
def sdc_budgets(path):
    budgets = []
    pattern = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{([^}]+)\}\](?: -(min|max))?"
                         r"(?: -add_delay)? -reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$")
    for line in Path(path).read_text().splitlines():
        if "-reference_pin" not in line:
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"cannot read the budget {line}")
        direction, clock, side, pin, port = match.groups()
        for each in [side] if side else ["min", "max"]:
            budgets.append((port, direction, each, clock, pin))
    return budgets


# A budget moves with its reference pin's clock arrival: late for an input's -max and an output's -min, early for
# the others. Each is compared with the register that sign-off's helper picks at this corner.
def compare_references(corner, mode, budgets, references):
    item = f"sdc {mode} {corner} budgets"
    if not budgets:
        report(False, item, "the SDC counts no port budget from a reference pin")
        return
    groups = {}
    wrong = []
    for port, direction, side, clock, pin in budgets:
        if clock not in references:
            wrong.append(f"{port}: no arrival of {clock} measured")
            continue
        reference = references[clock]
        if pin != reference["view"][0]:
            wrong.append(f"{port} counts from {pin}, not {reference['view'][0]}")
            continue
        late = (direction, side) in (("input", "max"), ("output", "min"))
        index = 2 if late else 1
        difference = reference["view"][index] - reference["block"][index]
        key = f"{clock} {direction}s"
        groups.setdefault(key, []).append(difference)
        if abs(difference) > REFERENCE_TOLERANCE_NS:
            wrong.append(f"{port} {direction} -{side} {difference * 1000:+.1f} ps")
    parts = []
    for key, differences in sorted(groups.items()):
        worst = max(differences, key=abs)
        parts.append(f"{key} {worst * 1000:+.1f} ps over {len(differences)} arcs")
    pins = "; ".join(f"{clock} from {value['view'][0]}, the helper's {value['block'][0]}"
                     for clock, value in sorted(references.items()))
    detail = f"{len(budgets)} budgets against the helper's register at this corner: {', '.join(parts)} ({pins})"
    if wrong:
        detail += f"; beyond {REFERENCE_TOLERANCE_NS * 1000:.0f} ps or unread: {len(wrong)} ({'; '.join(wrong[:5])})"
    report(not wrong, item, detail)


def compare_ports(corner, arcs, measured):
    kinds = {"inputs": ("setup", "hold"), "outputs": ("late", "early")}
    for kind, checks in kinds.items():
        differences = []
        plain = []
        for key, (value, other) in measured["derated"].items():
            if key[2] not in checks:
                continue
            if key not in arcs:
                differences.append((float("inf"), key, "no arc in the view"))
                continue
            differences.append((abs(arcs[key] - value), key, f"view {arcs[key]:.4f}, block {value:.4f} ns ({other})"))
            if key in measured["plain"]:
                plain.append(abs(arcs[key] - measured["plain"][key][0]))
        if not differences:
            report(False, f"liberty {corner} {kind}", "no clocked port was measured")
            continue
        differences.sort(key=lambda item: item[0], reverse=True)
        worst, key, text = differences[0]
        ports = len({key[0] for _, key, _ in differences})
        wrong = [item for item in differences if item[0] > TOLERANCE_NS]
        detail = (f"{len(differences)} arcs of {ports} ports, worst {worst * 1000:.1f} ps from the block's timing "
                  f"({' '.join(key)}: {text})")
        if plain:
            detail += f"; without the constraints' derates the block differs by up to {max(plain) * 1000:.1f} ps"
        if wrong:
            detail += f"; {len(wrong)} arcs beyond {TOLERANCE_NS * 1000:.0f} ps"
        report(not wrong, f"liberty {corner} {kind}", detail)

    unmeasured = sorted({key[0] for key in arcs} - {key[0] for key in measured["derated"]})
    if unmeasured:
        print(f"note: liberty {corner}: {len(unmeasured)} ports with arcs have no clocked functional path and are not"
              f" compared ({', '.join(unmeasured[:20])}{', ...' if len(unmeasured) > 20 else ''})")


# Ports whose arcs the comparison must include, such as the outputs that a metal-only change rewires
def check_required_ports(corner, names, arcs, measured):
    wrong = []
    parts = []
    for name in names:
        compared = [key for key in measured["derated"] if key[0] == name and key in arcs]
        if not compared:
            wrong.append(f"{name} has no compared arc")
            continue
        worst = max(abs(arcs[key] - measured["derated"][key][0]) for key in compared)
        clocks = sorted({key[3] for key in compared})
        parts.append(f"{name} {len(compared)} arcs from {', '.join(clocks)} within {worst * 1000:.1f} ps")
    report(not wrong, f"liberty {corner} required ports", "; ".join(parts) if not wrong else "; ".join(wrong))


def main():
    views = Path(setting("READ_VIEWS_DIR", str(ROOT / "build/pnr/views"))).resolve()
    out_dir = Path(setting("READ_VIEWS_OUT", str(ROOT / "build/views_read"))).resolve()
    notes = Path(setting("READ_VIEWS_NOTES", str(ROOT / "doc/integration.rst")))
    layout = Path(setting("READ_VIEWS_DEF", str(ROOT / "build/pnr/final/pru.def")))
    gds = Path(setting("READ_VIEWS_GDS", str(views / "pru.gds")))
    layout_netlist = os.environ.get("READ_VIEWS_NETLIST")
    required = os.environ.get("READ_VIEWS_PORTS", "").split()
    out_dir.mkdir(parents=True, exist_ok=True)

    # FILES
    expected = [gds, views / "pru.lef", views / "pru.v"]
    expected += [views / name for corner in CORNERS for name in
                 (f"pru_{corner}.lib", f"pru_{corner}.spef", f"pru_{corner}.sdc", f"pru_shift_{corner}.sdc")]
    missing = [str(path) for path in expected if not path.is_file()]
    report(not missing, "views", f"{len(expected)} files present" if not missing else "missing " + ", ".join(missing))

    # LEF
    lef = None
    try:
        lef = read_lef(views / "pru.lef")
        check_lef(lef, read_die(layout), notes)
    except (OSError, ValueError) as error:
        report(False, "lef", f"cannot read: {error}")

    # GDS
    if lef and gds.is_file():
        try:
            check_gds(gds, lef)
        except (OSError, RuntimeError) as error:
            report(False, "gds", f"cannot read: {error}")

    # PORTS OF EVERY VIEW
    try:
        ports = netlist_ports(views / "pru.v")
        lef_ports = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"} if lef else set()
        report(ports == lef_ports, "netlist ports", f"{len(ports)} ports, as in the LEF" if ports == lef_ports else
               f"only in the netlist: {sorted(ports - lef_ports)[:8]}; only in the LEF: {sorted(lef_ports - ports)[:8]}")
        if layout_netlist:
            layout_ports = netlist_ports(layout_netlist)
            report(ports == layout_ports, "netlist layout ports", f"{len(ports)} ports, as in {layout_netlist}"
                   if ports == layout_ports else f"only in the view: {sorted(ports - layout_ports)[:8]}; "
                   f"only in {layout_netlist}: {sorted(layout_ports - ports)[:8]}")
    except (OSError, ValueError) as error:
        report(False, "netlist", f"cannot read: {error}")
        ports = set()

    # LIBERTY, SDC AND SPEF AT EACH CORNER
    for corner in setting("READ_VIEWS_CORNERS", " ".join(CORNERS)).split():
        try:
            arcs, liberty_pins = liberty_arcs(views / f"pru_{corner}.lib")
        except (OSError, ValueError, IndexError, KeyError) as error:
            report(False, f"liberty {corner}", f"cannot read: {error}")
            continue
        report(liberty_pins == ports, f"liberty {corner} pins", f"{len(liberty_pins)} pins, as in the netlist"
               if liberty_pins == ports else f"differ from the netlist's: {sorted(liberty_pins ^ ports)[:8]}")
        # Each corner has its own SDC of each mode, timed at that corner alone.
        for mode, sdc in (("func", f"pru_{corner}.sdc"), ("shift", f"pru_shift_{corner}.sdc")):
            try:
                budgets = sdc_budgets(views / sdc)
                lines = timing_session(views, corner, mode, sdc, out_dir)
                warnings, measured, results = session_results(lines)
            except (OSError, RuntimeError, ValueError) as error:
                report(False, f"timing {mode} {corner}", str(error))
                continue
            report(not warnings["sdc"], f"sdc {mode} {corner}", f"{sdc} read on pru.v with no warning"
                   if not warnings["sdc"] else "; ".join(warnings["sdc"][:5]))
            compare_references(corner, mode, budgets, results["references"])
            if mode == "func":
                check_unannotated(corner, warnings["spef"], results)
                compare_ports(corner, arcs, measured)
                if required:
                    check_required_ports(corner, required, arcs, measured)

    print(f"read_views: {'FAILED' if failures else 'PASSED'} ({len(failures)} failed: {', '.join(failures)})"
          if failures else "read_views: PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
