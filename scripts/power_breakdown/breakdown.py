#!/usr/bin/env python3
import argparse
import json
import math
import os
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNER = "tt_025C_1v80"
SUM_TOLERANCE_MW = 0.05
RERUN_TOLERANCE_MW = 0.001  # registers' and macros' internal power in the layout session against sign-off's table
# Some data-pin energies of the cell tables are negative, which leaves a clock share a few picowatts above its cell's
# internal power.
SHARE_TOLERANCE_W = 1e-9
LARGEST = 20
WIDTH = 118
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_HEADER = ["instance", "cell", "kind", "detail", "unit", "reach", "sources", "internal_w", "clock_share_w"]
TREE_KINDS = ["buffer", "inverter", "balance pad", "offset pad", "gate", "mux"]
TREE_LABELS = {
    "buffer": "clock buffers and delay cells",
    "inverter": "clock inverters",
    "balance pad": "balance pads",
    "offset pad": "offset pads (scheduled pins)",
    "gate": "clock gates",
    "mux": "clock muxes",
}
PHYSICAL_KINDS = ["fill", "tap", "decap", "diode"]
TRUNK = "shared clock trunk"
NO_UNIT = "no unit"
PHYSICAL = "physical cells"
METHOD = (
    "Register clock pins: OpenSTA's instance power is run again on the same libraries, layout, parasitics, port "
    "loads and activity as sign-off's power check, with every data, control and output pin of every register at "
    "zero toggle rate and its static probability kept. What is left of a register's internal power is its clock "
    "pin's, and that share moves from the registers to the clock network. The macros' clk0 share is found the same "
    "way, with every macro pin but clk0 at zero toggle rate, and the rest of the view's internal power is taken as "
    "its clk1 edges."
)


class CheckFailure(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise CheckFailure(f"cannot read {path}")
    return path


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckFailure(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise CheckFailure(f"{where}: {text!r} is not a finite number")
    return value


# INPUTS

def read_instances(path):
    instances = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise CheckFailure(f"{path}: the header is {header}, not {INSTANCE_HEADER}")
        for line_number, line in enumerate(lines, start=2):
            if not line.endswith("\n"):
                raise CheckFailure(f"{path} line {line_number} is cut short: {line[:80]!r}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise CheckFailure(f"{path} line {line_number} is not an instance's power: {line[:80]!r}")
            name, cell = fields[:2]
            if name in instances:
                raise CheckFailure(f"{path} line {line_number}: {name} is listed twice")
            where = f"{path} line {line_number}"
            instances[name] = (cell, *(parse_number(field, where) for field in fields[2:]))
    if not instances:
        raise CheckFailure(f"{path} lists no instance")
    return instances


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailure(f"{path}: no figures ({error})")
    if not isinstance(figures, dict):
        raise CheckFailure(f"{path}: the figures are no table")
    wanted = {}
    for key in ["power_mw", "macro_power_mw", "clock_power_mw"]:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckFailure(f"{path}: {key} is {value!r}")
        wanted[key] = float(value)
    return wanted


def clock_ports(path):
    try:
        clocks = json.loads(path.read_text()).get("clocks") or []
        ports = [clock["port"] for clock in clocks]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailure(f"{path}: no clock ports ({error})")
    if not ports:
        raise CheckFailure(f"{path} names no clock")
    return ports


def run_layout_session(args, ports, cells_path, log_path):
    environment = dict(os.environ, POWER_DEF=str(args.def_file), POWER_SIGNOFF=str(args.signoff),
                       POWER_CORNER=CORNER, POWER_CLOCKS=" ".join(ports), POWER_CELLS=str(cells_path))
    if cells_path.exists():
        cells_path.unlink()
    command = [args.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
               str(HERE / "cells.tcl")]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("power_breakdown:"):
            print(line)
    if status != 0 or "power_breakdown: cell table complete" not in text:
        tail = "\n".join([line for line in text.splitlines() if not line.startswith("power_breakdown:")][-10:])
        raise CheckFailure(f"the layout session ended with status {status}, see {log_path}\n{tail}")


def read_cells(path):
    cells = {}
    with open(need_file(path)) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != CELL_HEADER:
            raise CheckFailure(f"{path}: the header is {header}, not {CELL_HEADER}")
        for line_number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CELL_HEADER) or not line.endswith("\n"):
                raise CheckFailure(f"{path} line {line_number} is not a cell: {line[:80]!r}")
            cell = dict(zip(CELL_HEADER, fields))
            where = f"{path} line {line_number}"
            for key in ["internal_w", "clock_share_w"]:
                cell[key] = None if cell[key] == "-" else parse_number(cell[key], where)
            measured = cell["internal_w"] is not None and cell["clock_share_w"] is not None
            if cell["kind"] in ("register", "macro") and not measured:
                raise CheckFailure(f"{where}: the {cell['kind']} {cell['instance']} has no power from the layout session")
            cells[cell["instance"]] = cell
    return cells


# BREAKDOWN

def blank():
    return {"cells": 0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}


def add(row, internal=0.0, switching=0.0, leakage=0.0, cells=1):
    row["cells"] += cells
    row["internal_mw"] += internal * 1e3
    row["switching_mw"] += switching * 1e3
    row["leakage_mw"] += leakage * 1e3
    row["total_mw"] += (internal + switching + leakage) * 1e3


def breakdown(instances, cells, figures):
    failures = []
    missing = sorted(set(cells) - set(instances))
    extra = sorted(set(instances) - set(cells))
    if missing:
        failures.append(f"{len(missing)} cells of the layout have no row in sign-off's power table, "
                        f"such as {', '.join(missing[:3])}")
    if extra:
        failures.append(f"{len(extra)} instances of sign-off's power table are not in the layout, "
                        f"such as {', '.join(extra[:3])}")
    mismatched = [name for name in set(cells) & set(instances) if cells[name]["cell"] != instances[name][0]]
    if mismatched:
        failures.append(f"{len(mismatched)} cells differ between the layout and sign-off's power table, "
                        f"such as {mismatched[0]}")

    rows = defaultdict(blank)
    units = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    macros = []
    tree = []
    tree_masters = defaultdict(Counter)
    sources = defaultdict(blank)
    source_registers = Counter()
    rerun_difference = 0.0
    share_faults = []
    spares = blank()
    spare_clock_pins = 0.0

    for name, cell in cells.items():
        if name not in instances:
            continue
        _, internal, switching, leakage, total = instances[name]
        kind = cell["kind"]
        unit = cell["unit"] if cell["unit"] != "-" else NO_UNIT
        if name.startswith("spare_"):
            add(spares, internal, switching, leakage)
            if kind == "register":
                spare_clock_pins += cell["clock_share_w"] * 1e3
        if kind in ("register", "macro"):
            rerun_difference += abs(cell["internal_w"] - internal)
            share = cell["clock_share_w"]
            if share < -SHARE_TOLERANCE_W or share > internal + SHARE_TOLERANCE_W:
                share_faults.append(name)
        if kind == "macro":
            add(rows["macros/port 0 clock"], internal=share, cells=0)
            add(rows["macros/port 1 clock"], internal=internal - share, cells=0)
            add(rows["macros/outputs"], switching=switching, leakage=leakage, cells=0)
            add(rows["macros"], internal, switching, leakage)
            macros.append({"instance": name, "unit": unit, "port0_clock_mw": share * 1e3,
                           "port1_clock_mw": (internal - share) * 1e3, "outputs_mw": (switching + leakage) * 1e3,
                           "view_mw": total * 1e3})
            units[unit]["macro"] += total * 1e3
            unit_cells[unit] += 1
        elif kind == "tree":
            reach = cell["reach"]
            owner = TRUNK if "+" in reach else NO_UNIT if reach == "-" else reach
            add(rows[f"clock network/{cell['detail']}"], internal, switching, leakage)
            add(rows["clock network"], internal, switching, leakage)
            add(sources[cell["sources"]], internal, switching, leakage)
            tree_masters[cell["detail"]][cell["cell"].split("__")[-1]] += 1
            tree.append({"instance": name, "cell": cell["cell"].split("__")[-1],
                         "kind": {"gate": "clock gate", "mux": "clock mux"}.get(cell["detail"], cell["detail"]),
                         "drives": owner, "internal_uw": internal * 1e6, "switching_uw": switching * 1e6,
                         "total_uw": total * 1e6})
            units[owner]["clock tree"] += total * 1e3
            unit_cells[owner] += 1
        elif kind == "register":
            add(rows["clock network/register clock pins"], internal=share)
            add(rows["clock network"], internal=share, cells=0)
            add(rows["registers"], internal - share, switching, leakage)
            add(sources[cell["sources"]], internal=share, cells=0)
            source_registers[cell["sources"]] += 1
            units[unit]["clock pins"] += share * 1e3
            units[unit]["registers"] += (total - share) * 1e3
            unit_cells[unit] += 1
        elif kind == "logic":
            add(rows["combinational logic"], internal, switching, leakage)
            units[unit]["combinational"] += total * 1e3
            unit_cells[unit] += 1
        elif kind == "physical":
            add(rows[f"physical cells/{cell['detail']}"], internal, switching, leakage)
            add(rows["physical cells"], internal, switching, leakage)
            units[PHYSICAL]["physical"] += total * 1e3
            unit_cells[PHYSICAL] += 1
        else:
            failures.append(f"{name} is of no known kind ({kind})")

    if rerun_difference * 1e3 > RERUN_TOLERANCE_MW:
        failures.append(f"the registers' and macros' internal power in the layout session differs from sign-off's "
                        f"by {rerun_difference * 1e3:.4f} mW in all, over {RERUN_TOLERANCE_MW} mW")
    if share_faults:
        failures.append(f"{len(share_faults)} clock shares lie outside their cell's internal power, "
                        f"such as {share_faults[0]}")

    macro_count = rows["macros"]["cells"]
    fixed = figures["macro_power_mw"] - rows["macros"]["total_mw"]
    if macro_count == 0:
        failures.append("no macro stands both in the layout and in sign-off's power table")
    if fixed < -SUM_TOLERANCE_MW:
        failures.append(f"sign-off's macro_power_mw is {-fixed:.3f} mW below its macros' own power")
    rows["macros/fixed"]["total_mw"] = fixed
    rows["macros"]["total_mw"] += fixed
    per_macro = fixed / macro_count if macro_count else 0.0
    for macro in macros:
        macro["fixed_mw"] = per_macro
        macro["total_mw"] = macro["view_mw"] + per_macro
        units[macro["unit"]]["macro"] += per_macro

    groups = ["macros", "clock network", "registers", "combinational logic", "physical cells"]
    group_sum = sum(rows[group]["total_mw"] for group in groups)
    unit_sum = sum(sum(parts.values()) for parts in units.values())
    difference = group_sum - figures["power_mw"]
    if abs(difference) > SUM_TOLERANCE_MW:
        failures.append(f"the groups sum to {group_sum:.3f} mW against sign-off's power_mw of "
                        f"{figures['power_mw']:.3f} mW, {difference:+.3f} mW apart, over {SUM_TOLERANCE_MW} mW")
    if abs(unit_sum - group_sum) > SUM_TOLERANCE_MW:
        failures.append(f"the units sum to {unit_sum:.3f} mW against the groups' {group_sum:.3f} mW")

    group_rows = []
    layout = [
        ("macros", "macros (estimate, typical-only view)", 0),
        ("macros/port 0 clock", "view, port 0 clock edges (clk0)", 1),
        ("macros/port 1 clock", "view, port 1 clock edges (clk1)", 1),
        ("macros/outputs", "view, output switching and leakage", 1),
        ("macros/fixed", "fixed charge of the limits", 1),
        ("clock network", "clock network", 0),
        *[(f"clock network/{kind}", TREE_LABELS[kind], 1) for kind in TREE_KINDS],
        ("clock network/register clock pins", "register clock pins", 1),
        ("registers", "registers without their clock pins", 0),
        ("combinational logic", "combinational logic", 0),
        ("physical cells", "physical cells", 0),
        *[(f"physical cells/{kind}", kind, 1) for kind in PHYSICAL_KINDS],
    ]
    for key, label, level in layout:
        row = rows[key]
        group_rows.append({"group": key, "label": label, "level": level, **row,
                           "share_pct": 100.0 * row["total_mw"] / group_sum if group_sum else 0.0})

    unit_rows = []
    columns = ["macro", "clock tree", "clock pins", "registers", "combinational"]
    ordinary = sorted((name for name in units if name not in (TRUNK, NO_UNIT, PHYSICAL)),
                      key=lambda name: -sum(units[name].values()))
    for name in ordinary + [TRUNK, NO_UNIT, PHYSICAL]:
        parts = units.get(name, {})
        total = sum(parts.values())
        unit_rows.append({"unit": name, "cells": unit_cells[name],
                          **{f"{column.replace(' ', '_')}_mw": parts.get(column, 0.0) for column in columns},
                          "physical_mw": parts.get("physical", 0.0), "total_mw": total,
                          "share_pct": 100.0 * total / unit_sum if unit_sum else 0.0})

    kind_rows = []
    for kind in TREE_KINDS:
        row = rows[f"clock network/{kind}"]
        masters = ", ".join(f"{master} {count}" for master, count in tree_masters[kind].most_common())
        kind_rows.append({"kind": TREE_LABELS[kind], "cells": row["cells"], "masters": masters,
                          "total_mw": row["total_mw"]})
    source_rows = [{"clocks": key, "tree_cells": row["cells"], "registers": source_registers[key],
                    "total_mw": row["total_mw"]}
                   for key, row in sorted(sources.items(), key=lambda item: -item[1]["total_mw"])]
    tree.sort(key=lambda entry: -entry["total_uw"])

    return {
        "power_mw": figures["power_mw"],
        "signoff_clock_power_mw": figures["clock_power_mw"],
        "tree_cells_mw": sum(rows[f"clock network/{kind}"]["total_mw"] for kind in TREE_KINDS),
        "group_sum_mw": group_sum,
        "difference_mw": difference,
        "groups": group_rows,
        "units": unit_rows,
        "macros": sorted(macros, key=lambda macro: macro["instance"]),
        "clock_kinds": kind_rows,
        "clock_sources": source_rows,
        "largest_clock_cells": tree[:LARGEST],
        "rerun_difference_mw": rerun_difference * 1e3,
        "spare_cells": spares["cells"],
        "spare_mw": spares["total_mw"],
        "spare_clock_pins_mw": spare_clock_pins,
        "failures": failures,
    }


# REPORT

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = []
    for index, row in enumerate([headers] + rows):
        cells = [str(cell).ljust(width) if position == 0 or not is_figure(cell) else str(cell).rjust(width)
                 for position, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def is_figure(text):
    try:
        float(str(text).rstrip("%"))
        return True
    except ValueError:
        return str(text) == "-"


def mw(value):
    return f"{value:.3f}"


def write_report(result, args, path):
    out = []
    out.append(f"Power on sign-off's workload at {CORNER}, from {args.signoff} on {args.def_file}")
    out.append("")
    out.append("BY GROUP (mW)")
    rows = []
    for row in result["groups"]:
        label = ("  " * row["level"]) + row["label"]
        fixed = row["group"] == "macros/fixed"
        rows.append([label, row["cells"] if row["cells"] else "-",
                     "-" if fixed else mw(row["internal_mw"]), "-" if fixed else mw(row["switching_mw"]),
                     "-" if fixed else mw(row["leakage_mw"]), mw(row["total_mw"]), f"{row['share_pct']:.1f}%"])
    rows.append(["total", "", "", "", "", mw(result["group_sum_mw"]), ""])
    rows.append(["sign-off's power_mw", "", "", "", "", mw(result["power_mw"]), ""])
    out.append(table(["group", "cells", "internal", "switching", "leakage", "total", "share"], rows))
    out.append("")
    notes = [
        METHOD,
        "The macros' figures rest on the SRAM's typical-only timing view and are estimates.",
        f"The clock network's own cells draw {mw(result['tree_cells_mw'])} mW, and sign-off's clock figure "
        f"(clock_power_mw) is {mw(result['signoff_clock_power_mw'])} mW.",
        f"Spare cells (spare_*) number {result['spare_cells']} and draw {mw(result['spare_mw'])} mW, "
        f"{mw(result['spare_clock_pins_mw'])} mW of it at the spare flops' clock pins.",
    ]
    out.extend(textwrap.fill(note, WIDTH) for note in notes)
    out.append("")

    out.append("BY UNIT (mW)")
    rows = []
    for row in result["units"]:
        parts = [mw(row[key]) for key in ["macro_mw", "clock_tree_mw", "clock_pins_mw", "registers_mw",
                                          "combinational_mw"]]
        if row["unit"] == PHYSICAL:
            parts = ["-"] * len(parts)
        rows.append([row["unit"], row["cells"], *parts, mw(row["total_mw"]), f"{row['share_pct']:.1f}%"])
    rows.append(["total", sum(row["cells"] for row in result["units"]), "", "", "", "", "",
                 mw(sum(row["total_mw"] for row in result["units"])), ""])
    out.append(table(["unit", "cells", "macro", "clock tree", "clock pins", "registers", "combinational",
                      "total", "share"], rows))
    out.append("")
    out.append(textwrap.fill(
        "A unit's clock tree holds the network cells that drive its registers and macros alone; cells that drive "
        "several units form the shared trunk. Macros include their share of the fixed charge. Physical cells (fill, "
        "taps, decap and diodes) belong to no unit.", WIDTH))
    out.append("")

    out.append("MACROS (mW, estimates)")
    rows = [[macro["instance"], macro["unit"], mw(macro["port0_clock_mw"]), mw(macro["port1_clock_mw"]),
             mw(macro["outputs_mw"]), mw(macro["fixed_mw"]), mw(macro["total_mw"])] for macro in result["macros"]]
    out.append(table(["macro", "unit", "clk0 edges", "clk1 edges", "outputs", "fixed", "total"], rows))
    out.append("")

    out.append("CLOCK NETWORK CELLS BY KIND")
    rows = [[row["kind"], row["cells"], mw(row["total_mw"]), row["masters"] or "-"] for row in result["clock_kinds"]]
    out.append(table(["kind", "cells", "mW", "cells by master"], rows))
    out.append("")

    out.append("CLOCK NETWORK BY CLOCK SOURCE (mW, tree cells and register clock pins)")
    rows = [[row["clocks"], row["tree_cells"], row["registers"], mw(row["total_mw"])]
            for row in result["clock_sources"]]
    out.append(table(["clock ports that reach it", "tree cells", "registers", "mW"], rows))
    out.append("")

    out.append(f"LARGEST {LARGEST} CLOCK NETWORK CELLS (uW)")
    rows = [[index, entry["instance"], entry["cell"], entry["kind"], entry["drives"], f"{entry['internal_uw']:.2f}",
             f"{entry['switching_uw']:.2f}", f"{entry['total_uw']:.2f}"]
            for index, entry in enumerate(result["largest_clock_cells"], start=1)]
    out.append(table(["#", "instance", "cell", "kind", "drives", "internal", "switching", "total"], rows))
    out.append("")

    out.append("CHECKS")
    out.append(f"groups against power_mw: {result['difference_mw']:+.4f} mW (bound {SUM_TOLERANCE_MW} mW)")
    out.append(f"registers' and macros' internal power, layout session against sign-off's table: "
               f"{result['rerun_difference_mw']:.6f} mW apart (bound {RERUN_TOLERANCE_MW} mW)")
    for failure in result["failures"]:
        out.append(f"FAIL {failure}")
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power by group and by unit.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="a sign-off run's output folder")
    parser.add_argument("--design", type=Path, required=True, help="the design file, for its clock ports")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ["breakdown.txt", "breakdown.json"]:
        (args.out / stale).unlink(missing_ok=True)
    try:
        need_file(args.def_file)
        for part in ["power/instances.tsv", "report.json", "activity/activity.tcl", f"parasitics/{CORNER}.spef",
                     "power/macro0.lib", "power/ports.sdc"]:
            need_file(args.signoff / part)
        ports = clock_ports(need_file(args.design))
        figures = read_figures(args.signoff / "report.json")
        instances = read_instances(args.signoff / "power" / "instances.tsv")
        cells_path = args.out / "cells.tsv"
        run_layout_session(args, ports, cells_path, args.out / "cells.log")
        cells = read_cells(cells_path)
    except (CheckFailure, OSError) as error:
        print(f"power_breakdown: FAILED, {error}")
        return 1

    result = breakdown(instances, cells, figures)
    result["inputs"] = {"def": str(args.def_file), "signoff": str(args.signoff), "corner": CORNER,
                        "clock_ports": ports}
    result["method"] = METHOD
    result["verdict"] = "FAILED" if result["failures"] else "PASSED"
    write_report(result, args, args.out / "breakdown.txt")
    (args.out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")

    print((args.out / "breakdown.txt").read_text(), end="")
    summary = (f"groups {result['group_sum_mw']:.3f} mW against power_mw {result['power_mw']:.3f} mW "
               f"({result['difference_mw']:+.4f}); tables in {args.out / 'breakdown.txt'}")
    if result["failures"]:
        print(f"power_breakdown: FAILED, {len(result['failures'])} faults; {summary}")
        return 1
    print(f"power_breakdown: PASSED, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
