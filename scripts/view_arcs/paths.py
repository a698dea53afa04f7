#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
# A traced path must give the view's own figure within this, or it is not the path behind the arc.
AGREEMENT_NS = 0.020
CLOCK_CHECKS = ("insertion max", "insertion min")
# The model's minimum period and pulse width of a clock come from the whole domain, not from a path of a port.
UNTRACED = {"period": "the clock's minimum period in the model, which no single path of a port gives",
            "pulse width": "the clock's minimum pulse width in the model, which no single path of a port gives"}
FIELDS = ["status", "register", "register_cell", "value", "latency", "clock_to_output", "data", "margin", "last_wire",
          "port_x", "port_y", "register_x", "register_y", "points"]
KINDS = ["delay cells", "buffers", "logic"]
LABELS = ("before", "after")


class CheckFailure(Exception):
    pass


def cell_kind(cell):
    if re.match(r"(dlygate|dlymetal|clkdlybuf|dlxbn|dlclkp)", cell):
        return "delay cells"
    if re.match(r"(buf|clkbuf|inv|clkinv|bufinv|bufbuf)", cell):
        return "buffers"
    return "logic"


def read_arcs(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("corner\tgroup\tport"):
        raise CheckFailure(f"{path} is not a table of arcs")
    header = lines[0].split("\t")
    arcs = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckFailure(f"{path} line {number} cannot be read")
        row = dict(zip(header, fields))
        for name in ("before_ns", "after_ns", "move_ns"):
            row[name] = float(row[name])
        arcs.append(row)
    return arcs


def run_session(options, side, corner, arcs_path, work):
    out = work / f"{side}_{corner}.tsv"
    log = work / f"{side}_{corner}.log"
    environment = dict(os.environ, ARC_PATHS_CORNER=corner, ARC_PATHS_VIEWS=str(getattr(options, f"{side}_views")),
                       ARC_PATHS_DEF=str(getattr(options, f"{side}_def")), ARC_PATHS_ARCS=str(arcs_path),
                       ARC_PATHS_OUT=str(out), ARC_PATHS_SDC=str(work / f"{side}_{corner}.sdc"),
                       ARC_PATHS_PLATFORM=options.platform)
    command = [options.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(options.threads),
               str(HERE / "paths.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not out.is_file():
        tail = "\n".join(log.read_text().splitlines()[-5:])
        raise CheckFailure(f"the {side} session at {corner} failed, see {log}:\n{tail}")
    traced = {}
    for number, line in enumerate(out.read_text().splitlines(), start=1):
        fields = line.split("\t")
        key = tuple(fields[:4])
        if len(fields) == 5:
            traced[key] = {"status": fields[4]}
            continue
        if len(fields) != 4 + len(FIELDS):
            raise CheckFailure(f"{out} line {number} cannot be read")
        row = dict(zip(FIELDS, fields[4:]))
        for name in FIELDS[3:13]:
            row[name] = float(row[name])
        row["cells"] = []
        for point in filter(None, row["points"].split(";")):
            instance, cell, delay, wire, x, y = point.split("|")
            row["cells"].append({"instance": instance, "cell": cell, "delay": float(delay), "wire": float(wire),
                                 "x": float(x), "y": float(y)})
        traced[key] = row
    return traced


def path_figures(row):
    figures = {kind: 0.0 for kind in KINDS}
    counts = Counter()
    wire = row["last_wire"]
    length = 0.0
    x, y = row["port_x"], row["port_y"]
    for cell in row["cells"]:
        kind = cell_kind(cell["cell"])
        figures[kind] += cell["delay"]
        counts[kind] += 1
        wire += cell["wire"]
        length += abs(cell["x"] - x) + abs(cell["y"] - y)
        x, y = cell["x"], cell["y"]
    length += abs(row["register_x"] - x) + abs(row["register_y"] - y)
    figures["wire"] = wire
    distance = abs(row["register_x"] - row["port_x"]) + abs(row["register_y"] - row["port_y"])
    return figures, counts, length, distance


# Each part's effect on the arc: data delay adds to setup and clock to output and takes from hold, the register's
# clock latency the other way round for inputs.
def effects(check, before, after):
    sign = -1.0 if check == "hold" else 1.0
    latency_sign = 1.0 if check.startswith("clock to output") else (1.0 if check == "hold" else -1.0)
    parts = {}
    old, new = path_figures(before)[0], path_figures(after)[0]
    for kind in KINDS + ["wire"]:
        parts[kind] = sign * (new[kind] - old[kind])
    parts["clock latency"] = latency_sign * (after["latency"] - before["latency"])
    if check.startswith("clock to output"):
        parts["register clock to output"] = after["clock_to_output"] - before["clock_to_output"]
    else:
        parts["library setup or hold"] = after["margin"] - before["margin"]
    return parts


def cell_changes(before, after):
    old = Counter(cell["cell"] for cell in before["cells"])
    new = Counter(cell["cell"] for cell in after["cells"])
    gone = old - new
    added = new - old
    words = []
    if added:
        words.append("+" + ", +".join(f"{count} {cell}" if count > 1 else cell for cell, count in sorted(added.items())))
    if gone:
        words.append("-" + ", -".join(f"{count} {cell}" if count > 1 else cell for cell, count in sorted(gone.items())))
    return "; ".join(words) if words else "same cells"


def cause_text(before, after, parts):
    ranked = sorted(parts.items(), key=lambda item: -abs(item[1]))
    main, effect = ranked[0]
    _, old_counts, old_length, _ = path_figures(before)
    _, new_counts, new_length, _ = path_figures(after)
    if main in KINDS:
        text = (f"{main} on the path, {old_counts[main]} to {new_counts[main]} cells ({cell_changes(before, after)})")
    elif main == "wire":
        text = f"wire, path length {old_length:.0f} to {new_length:.0f} um"
    elif main == "clock latency":
        text = f"clock latency at the register, {before['latency']:.3f} to {after['latency']:.3f} ns"
    elif main == "register clock to output":
        text = f"the register's own delay, {before['clock_to_output']:.3f} to {after['clock_to_output']:.3f} ns"
    else:
        text = f"the register's library time, {before['margin']:.3f} to {after['margin']:.3f} ns"
    if before["register"] != after["register"]:
        text += f"; the register changed ({before['register']} to {after['register']})"
    return main, text


def table_lines(arc, before, after, parts):
    old, old_counts, old_length, old_distance = path_figures(before)
    new, new_counts, new_length, new_distance = path_figures(after)
    lines = [f"{arc['corner']} {arc['port']} {arc['check']} {arc['edge']} from {arc['clock']}: "
             f"{arc['move_ns'] * 1000:+.1f} ps ({arc['before_ns']:.5f} to {arc['after_ns']:.5f} ns in the views)",
             f"  {'':<26} {'before':>12} {'after':>12} {'effect ps':>10}"]
    same = before["register"] == after["register"]
    lines.append(f"  {'register':<26} {before['register']}" + ("" if same else f"  to  {after['register']}"))
    lines.append(f"  {'clock latency ns':<26} {before['latency']:12.3f} {after['latency']:12.3f} "
                 f"{parts['clock latency'] * 1000:+10.1f}")
    if "register clock to output" in parts:
        lines.append(f"  {'register clock to Q ns':<26} {before['clock_to_output']:12.3f} {after['clock_to_output']:12.3f} "
                     f"{parts['register clock to output'] * 1000:+10.1f}")
    else:
        lines.append(f"  {'library setup or hold ns':<26} {before['margin']:12.3f} {after['margin']:12.3f} "
                     f"{parts['library setup or hold'] * 1000:+10.1f}")
    for kind in KINDS:
        label = f"{kind} ns (cells)"
        lines.append(f"  {label:<26} {old[kind]:7.3f} ({old_counts[kind]:>2}) {new[kind]:7.3f} ({new_counts[kind]:>2}) "
                     f"{parts[kind] * 1000:+10.1f}")
    lines.append(f"  {'wire ns':<26} {old['wire']:12.3f} {new['wire']:12.3f} {parts['wire'] * 1000:+10.1f}")
    lines.append(f"  {'path / direct length um':<26} {old_length:5.0f} / {old_distance:5.0f}   "
                 f"{new_length:5.0f} / {new_distance:5.0f}")
    lines.append(f"  cells: {cell_changes(before, after)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", required=True, type=Path, help="the moves to trace, as the arc comparison lists them")
    parser.add_argument("--before-views", required=True, type=Path)
    parser.add_argument("--after-views", required=True, type=Path)
    parser.add_argument("--before-def", required=True, type=Path)
    parser.add_argument("--after-def", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--platform", default=f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/sky130hd")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    failures = []
    try:
        for path in (options.arcs, options.before_def, options.after_def):
            if not path.is_file():
                raise CheckFailure(f"cannot read {path}")
        arcs = read_arcs(options.arcs)
        options.out.mkdir(parents=True, exist_ok=True)
        skipped = [arc for arc in arcs if arc["check"] in UNTRACED]
        arcs = [arc for arc in arcs if arc["check"] not in UNTRACED]
        session_arcs = options.out / "traced_arcs.tsv"
        with open(session_arcs, "w") as table:
            table.write("corner\tgroup\tport\tcheck\tedge\tclock\n")
            for arc in arcs:
                table.write("\t".join(arc[name] for name in ("corner", "group", "port", "check", "edge", "clock")) + "\n")
        traced = {}
        for corner in CORNERS:
            if not any(arc["corner"] == corner for arc in arcs):
                continue
            for side in LABELS:
                traced[(side, corner)] = run_session(options, side, corner, session_arcs, options.out)
    except (OSError, CheckFailure) as error:
        print(f"FAIL {error}")
        print("arc_paths: FAILED")
        return 1

    lines = []
    rows = []
    causes = Counter()
    for arc in arcs:
        key = (arc["port"], arc["check"], arc["edge"], arc["clock"])
        title = f"{arc['corner']} {arc['port']} {arc['check']} {arc['edge']} from {arc['clock']}"
        before = traced[("before", arc["corner"])].get(key)
        after = traced[("after", arc["corner"])].get(key)
        if before is None or after is None:
            failures.append(f"{title}: not traced")
            continue
        if before["status"] != "ok" or after["status"] != "ok":
            failures.append(f"{title}: before {before['status']}, after {after['status']}")
            continue
        for side, row, value in (("before", before, arc["before_ns"]), ("after", after, arc["after_ns"])):
            if abs(row["value"] - value) > AGREEMENT_NS:
                failures.append(f"{title}: the {side} path gives {row['value']:.4f} ns, the view {value:.4f} ns")
        if arc["check"] in CLOCK_CHECKS:
            group_text = (f"{title}: {arc['move_ns'] * 1000:+.1f} ps; before {before['register']} at "
                          f"{before['value']:.3f} ns, after {after['register']} at {after['value']:.3f} ns")
            lines += [group_text, ""]
            rows.append([arc["corner"], arc["group"], arc["port"], arc["check"], arc["edge"], arc["clock"],
                         f"{arc['move_ns']:.4f}", "clock", group_text])
            causes[(arc["group"], arc["check"], "clock")] += 1
            continue
        parts = effects(arc["check"], before, after)
        main, text = cause_text(before, after, parts)
        causes[(arc["group"], arc["check"], main)] += 1
        lines += table_lines(arc, before, after, parts)
        lines += [f"  cause: {text}", ""]
        rows.append([arc["corner"], arc["group"], arc["port"], arc["check"], arc["edge"], arc["clock"],
                     f"{arc['move_ns']:.4f}", main, text] +
                    [f"{parts[name]:.4f}" for name in KINDS + ["wire", "clock latency"]] +
                    [f"{parts.get('register clock to output', parts.get('library setup or hold')):.4f}",
                     before["register"], after["register"]])

    (options.out / "paths.txt").write_text("\n".join(lines) + "\n")
    with open(options.out / "paths.tsv", "w") as table:
        table.write("# written by make view-arc-paths (scripts/view_arcs/paths.py); effects in ns on the arc\n")
        table.write("\t".join(["corner", "group", "port", "check", "edge", "clock", "move_ns", "main", "cause",
                               "delay_cells_ns", "buffers_ns", "logic_ns", "wire_ns", "clock_latency_ns",
                               "register_ns", "register_before", "register_after"]) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    print(f"{len(rows)} of {len(arcs)} moves traced in both layouts; each move's table in {options.out / 'paths.txt'}")
    for arc in skipped:
        print(f"not traced: {arc['corner']} {arc['port']} {arc['check']} {arc['edge']} {arc['move_ns'] * 1000:+.1f} ps, "
              f"{UNTRACED[arc['check']]}")
    print(f"{'group':<7} {'check':<22} {'main cause':<26} {'moves':>6}")
    for (group, check, main), count in sorted(causes.items()):
        print(f"{group:<7} {check:<22} {main:<26} {count:>6}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"arc_paths: FAILED ({len(failures)} failures)" if failures else "arc_paths: PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
