#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from read_views import numbers, parse_liberty, read_lef, table_value  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
GROUPS = ["ahb_", "mo_", "rx_", "scan_"]
OTHER_GROUP = "other"
RESOLUTION_NS = 0.00001  # the views' five decimals
LISTED_MOVES = 20
LISTED_PINS = 10
LISTED_LARGE = 60

# Each timing type of a view as the check it stands for, and whether the table's worst value is its largest or its
# smallest. An output's group with an sdf_cond holds its early times.
CHECKS = {
    "setup_rising": ("setup", max),
    "hold_rising": ("hold", max),
    "setup_falling": ("setup falling", max),
    "hold_falling": ("hold falling", max),
    "rising_edge": ("clock to output", max),
    "falling_edge": ("clock to output falling", max),
    "max_clock_tree_path": ("insertion max", max),
    "min_clock_tree_path": ("insertion min", min),
    "min_pulse_width": ("pulse width", max),
    "minimum_period": ("period", max),
}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class Unreadable(Exception):
    pass


def port_group(port):
    for prefix in GROUPS:
        if port.startswith(prefix):
            return prefix + "*"
    return OTHER_GROUP


def statements(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


# The load of every output and the transition of every input and clock, as the view's constraints set them. Ports
# that they leave out take zero, which is how a timer reads them too.
def sdc_environment(path):
    loads, transitions = {}, {}
    for line in statements(path):
        command = line.split()[0]
        if command not in ("set_load", "set_input_transition", "set_clock_transition"):
            continue
        head, _, objects = line.partition("[")
        words = head.split()[1:]
        options = {word for word in words if word.startswith("-")}
        values = [word for word in words if not word.startswith("-")]
        names = []
        for braced, bare in re.findall(r"get_(?:ports|clocks)\s+(?:\{([^}]*)\}|([^\s\]]+))", objects):
            names += (braced or bare).split()
        if len(values) != 1 or options - {"-pin_load", "-rise", "-fall", "-min", "-max"} or not names:
            raise Unreadable(f"{path}: cannot read {line[:100]}")
        try:
            value = float(values[0])
        except ValueError:
            raise Unreadable(f"{path}: cannot read {line[:100]}")
        target = loads if command == "set_load" else transitions
        for name in names:
            target[name] = max(target.get(name, 0.0), value)
    return loads, transitions


def pin_capacitance(pin, edge):
    attributes = pin["attributes"]
    return float(attributes.get(f"{edge}_capacitance", attributes.get("capacitance", "0")))


# Every arc of a Liberty view as {(port, check, edge, clock): (value at the constraints' point, worst of the table)},
# and every pin with its direction.
def liberty_arcs(lib_path, sdc_path):
    loads, transitions = sdc_environment(sdc_path)
    text = Path(lib_path).read_text()
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        raise Unreadable(f"{lib_path}: its groups do not close, so the file is cut short")
    try:
        library = parse_liberty(lib_path)
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{lib_path}: {error}")
    templates = {group["arguments"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{lib_path}: {len(cells)} cells, not one")
    pins = {}
    arcs = {}
    for pin in (group for group in cells[0]["groups"] for group in [group] + group["groups"] if group["type"] == "pin"):
        port = pin["arguments"][0]
        direction = pin["attributes"].get("direction")
        if direction not in ("input", "output", "inout"):
            raise Unreadable(f"{lib_path}: pin {port} has no direction")
        pins[port] = direction
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind not in CHECKS:
                raise Unreadable(f"{lib_path}: pin {port} has an arc of type {kind}")
            check, worst = CHECKS[kind]
            if kind in ("rising_edge", "falling_edge"):
                check += " min" if "sdf_cond" in timing["attributes"] else " max"
                if check.endswith("min"):
                    worst = min
            clock = timing["attributes"].get("related_pin", port)
            found = 0
            for table in timing["groups"]:
                edge = TABLES.get(table["type"])
                if edge is None:
                    continue
                if direction == "output":
                    related = transitions.get(clock, 0.0)
                    point = {"input_net_transition": related, "related_pin_transition": related,
                             "total_output_net_capacitance": loads.get(port, 0.0) + pin_capacitance(pin, edge)}
                else:
                    point = {"related_pin_transition": transitions.get(clock, 0.0),
                             "constrained_pin_transition": transitions.get(port, 0.0),
                             "input_net_transition": transitions.get(port, 0.0)}
                try:
                    value = table_value(table, templates, point)
                    values = numbers(table["attributes"]["values"])
                except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
                    raise Unreadable(f"{lib_path}: pin {port} {kind} {table['type']}: {error}")
                key = (port, check, edge, clock)
                if key in arcs:
                    raise Unreadable(f"{lib_path}: pin {port} has two {check} {edge} arcs from {clock}")
                arcs[key] = (value, worst(values))
                found += 1
            if not found:
                raise Unreadable(f"{lib_path}: pin {port} has a {kind} arc without a table")
    # A view with one group per output serves early and late alike.
    for (port, check, edge, clock), value in list(arcs.items()):
        if check.startswith("clock to output") and check.endswith("max"):
            arcs.setdefault((port, check[:-3] + "min", edge, clock), value)
    if not arcs:
        raise Unreadable(f"{lib_path}: no timing arc")
    return pins, arcs


def read_listed(path):
    listed = []
    if not path:
        return listed
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise Unreadable(f"{path} line {number}: a listed port needs its reason")
        listed.append({"pattern": words[0], "reason": words[1], "used": False})
    return listed


# A listed name takes * as its only wildcard, so that a bus index stands as written.
def is_listed(name, listed):
    for entry in listed:
        if re.fullmatch(".*".join(re.escape(part) for part in entry["pattern"].split("*")), name):
            entry["used"] = True
            return entry
    return None


def shapes_text(shapes):
    return " ".join(f"{layer}:{','.join(f'{value:g}' for value in rect)}" for layer, rect in sorted(shapes))


def compare_lef(before_path, after_path, listed, failures, lines):
    try:
        before, after = read_lef(before_path), read_lef(after_path)
    except (OSError, ValueError) as error:
        failures.append(f"lef: cannot read: {error}")
        return
    for lef, path in ((before, before_path), (after, after_path)):
        if lef["size"] is None or not lef["pins"]:
            failures.append(f"lef: {path} has no SIZE or no pin")
            return
    lines.append("LEF")
    (bw, bh), (aw, ah) = before["size"], after["size"]
    outline = "unchanged" if (bw, bh, before["origin"]) == (aw, ah, after["origin"]) else "changed"
    lines.append(f"  outline {outline}: {bw:g} x {bh:g} um at {before['origin']} before, "
                 f"{aw:g} x {ah:g} um at {after['origin']} after")
    lines.append(f"  pins: {len(before['pins'])} before, {len(after['pins'])} after")
    for name in sorted(set(before["pins"]) ^ set(after["pins"])):
        side = "before" if name in before["pins"] else "after"
        entry = is_listed(name, listed)
        if entry:
            lines.append(f"  pin {name} only {side} (listed: {entry['reason']})")
        else:
            failures.append(f"lef: pin {name} stands only in the {side} view and is not listed")
    moved = []
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old, new = before["pins"][name], after["pins"][name]
        if old["use"] != new["use"]:
            moved.append(f"{name} use {old['use']} to {new['use']}")
        elif sorted(old["shapes"]) != sorted(new["shapes"]):
            if old["use"] == "SIGNAL":
                moved.append(f"{name} {shapes_text(old['shapes'])} to {shapes_text(new['shapes'])}")
            else:
                moved.append(f"{name} {len(old['shapes'])} to {len(new['shapes'])} shapes")
    lines.append(f"  pins whose use, layer or shape changed: {len(moved)}")
    lines.extend(f"    {text}" for text in moved)
    return len(moved)


def compare_corner(corner, before_dir, after_dir, listed, failures):
    sides = {}
    for label, folder in (("before", before_dir), ("after", after_dir)):
        lib, sdc = folder / f"pru_{corner}.lib", folder / f"pru_{corner}.sdc"
        missing = [str(path) for path in (lib, sdc) if not path.is_file()]
        if missing:
            failures.append(f"{corner}: missing {', '.join(missing)}")
            return None
        try:
            sides[label] = liberty_arcs(lib, sdc)
        except (OSError, Unreadable) as error:
            failures.append(f"{corner}: cannot read: {error}")
            return None
    (before_pins, before_arcs), (after_pins, after_arcs) = sides["before"], sides["after"]
    notes = []
    for port in sorted(set(before_pins) ^ set(after_pins)):
        side = "before" if port in before_pins else "after"
        entry = is_listed(port, listed)
        if entry:
            notes.append(f"port {port} only {side} (listed: {entry['reason']})")
        else:
            failures.append(f"{corner}: port {port} stands only in the {side} view and is not listed")
    for port in sorted(set(before_pins) & set(after_pins)):
        if before_pins[port] != after_pins[port]:
            failures.append(f"{corner}: port {port} is an {before_pins[port]} before and an {after_pins[port]} after")
    rows = []
    unmatched = {}
    for key in sorted(set(before_arcs) | set(after_arcs)):
        port = key[0]
        if key in before_arcs and key in after_arcs:
            (old, old_worst), (new, new_worst) = before_arcs[key], after_arcs[key]
            rows.append({"corner": corner, "key": key, "before": old, "after": new, "move": new - old,
                         "before_worst": old_worst, "after_worst": new_worst, "worst_move": new_worst - old_worst})
        elif port in before_pins and port in after_pins:
            side = "before" if key in before_arcs else "after"
            counts = unmatched.setdefault(port, {})
            counts[(key[3], side)] = counts.get((key[3], side), 0) + 1
    for port, counts in sorted(unmatched.items()):
        entry = is_listed(port, listed)
        parts = [f"{count} from {clock} only {side}" for (clock, side), count in sorted(counts.items())]
        text = f"{port} has arcs in one view only ({', '.join(parts)})"
        if entry:
            notes.append(f"{text} (listed: {entry['reason']})")
        else:
            failures.append(f"{corner}: {text}, and the port is not listed")
    return rows, notes


def write_rows(path, rows):
    with open(path, "w") as table:
        table.write("corner\tgroup\tport\tcheck\tedge\tclock\tbefore_ns\tafter_ns\tmove_ns\tbefore_worst_ns\t"
                    "after_worst_ns\tworst_move_ns\n")
        for row in rows:
            port, check, edge, clock = row["key"]
            table.write(f"{row['corner']}\t{port_group(port)}\t{port}\t{check}\t{edge}\t{clock}\t{row['before']:.5f}\t"
                        f"{row['after']:.5f}\t{row['move']:.5f}\t{row['before_worst']:.5f}\t{row['after_worst']:.5f}\t"
                        f"{row['worst_move']:.5f}\n")


def ps(value):
    return f"{value * 1000:+.1f}"


def summary_lines(rows):
    lines = ["SUMMARY BY PORT GROUP",
             f"  {'corner':<13} {'group':<7} {'check':<24} {'arcs':>5} {'moved':>5} {'up ps':>8} {'down ps':>8} "
             f"{'mean ps':>8}"]
    groups = {}
    for row in rows:
        port, check = row["key"][0], row["key"][1]
        groups.setdefault((CORNERS.index(row["corner"]), port_group(port), check), []).append(row["move"])
    for (corner, group, check), moves in sorted(groups.items()):
        moved = [move for move in moves if abs(move) >= RESOLUTION_NS]
        up = max([move for move in moves if move > 0], default=0.0)
        down = min([move for move in moves if move < 0], default=0.0)
        mean = sum(moves) / len(moves)
        lines.append(f"  {CORNERS[corner]:<13} {group:<7} {check:<24} {len(moves):>5} {len(moved):>5} {ps(up):>8} "
                     f"{ps(down):>8} {ps(mean):>8}")
    return lines


def arc_text(row):
    port, check, edge, clock = row["key"]
    return (f"{row['corner']:<13} {port:<18} {check:<24} {edge:<4} {clock:<9} {row['before']:9.5f} {row['after']:9.5f} "
            f"{ps(row['move']):>8}  worst {row['before_worst']:9.5f} {row['after_worst']:9.5f} "
            f"{ps(row['worst_move']):>8}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--listed", help="ports that may stand in one view only, one pattern and reason a line")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--large-ns", type=float, default=0.1, help="a move to be traced to its path")
    options = parser.parse_args()

    failures = []
    try:
        listed = read_listed(options.listed)
    except (OSError, Unreadable) as error:
        print(f"view_arcs: FAILED (cannot read the listed ports: {error})")
        return 1
    options.out.mkdir(parents=True, exist_ok=True)
    lines = [f"before {options.before.resolve()}", f"after  {options.after.resolve()}", ""]

    # LEF
    compare_lef(options.before / "pru.lef", options.after / "pru.lef", listed, failures, lines)
    lines.append("")

    # LIBERTY AT EACH CORNER
    rows = []
    notes = []
    corners = options.corners.split()
    if not corners or set(corners) - set(CORNERS):
        failures.append(f"corners {options.corners!r} are not among {', '.join(CORNERS)}")
    for corner in corners:
        result = compare_corner(corner, options.before, options.after, listed, failures)
        if result is None:
            continue
        corner_rows, corner_notes = result
        rows += corner_rows
        notes += [f"{corner}: {note}" for note in corner_notes]
    for entry in listed:
        if not entry["used"]:
            failures.append(f"listed port {entry['pattern']} matches no port that stands in one view only")

    rows.sort(key=lambda row: (-abs(row["move"]), row["corner"], row["key"]))
    moved = [row for row in rows if abs(row["move"]) >= RESOLUTION_NS]
    large = [row for row in rows if abs(row["move"]) > options.large_ns]
    lines += notes
    lines += summary_lines(rows) + [""]
    header = (f"{'corner':<13} {'port':<18} {'check':<24} {'edge':<4} {'clock':<9} {'before':>9} {'after':>9} "
              f"{'move ps':>8}  worst of the table, before, after, move ps")
    lines += [f"ARCS THAT MOVED, LARGEST FIRST ({len(moved)} of {len(rows)}; at the constraints' load and transition)",
              header] + [arc_text(row) for row in moved]
    (options.out / "report.txt").write_text("\n".join(lines) + "\n")

    for name, selected in (("arcs.tsv", rows), ("large.tsv", large)):
        write_rows(options.out / name, selected)

    # CONSOLE
    shown = 0
    for line in lines[:lines.index("SUMMARY BY PORT GROUP")]:
        if line.startswith("    "):
            shown += 1
            if shown > LISTED_PINS:
                continue
        print(line)
    if shown > LISTED_PINS:
        print(f"    ... {shown - LISTED_PINS} more in the report")
    print("\n".join(summary_lines(rows)))
    print(f"\nLargest moves ({len(moved)} of {len(rows)} arcs moved; all in {options.out / 'report.txt'})")
    print(header)
    for row in moved[:LISTED_MOVES]:
        print(arc_text(row))
    print(f"\nMoves over {options.large_ns * 1000:.0f} ps: {len(large)}")
    for row in large[:LISTED_LARGE]:
        print(arc_text(row))
    if len(large) > LISTED_LARGE:
        print(f"... {len(large) - LISTED_LARGE} more in {options.out / 'large.tsv'}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view_arcs: FAILED ({len(failures)} failures)" if failures else "view_arcs: PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
