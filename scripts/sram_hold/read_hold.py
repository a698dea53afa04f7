#!/usr/bin/env python3
"""Read the port 1 hold of an SRAM read deck from the waveforms that its run wrote."""

import argparse
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
BITS = 32


def fail(message):
    sys.exit(f"read_hold: {message}")


def read_deck(path):
    lines = open(path).read().splitlines()
    title = re.search(rf"read hold, (\w+), ({NUMBER}) V, ({NUMBER}) C, load ({NUMBER}) pF, ramp ({NUMBER}) ns", lines[0])
    if not title:
        fail(f"{path}: unexpected title line")
    clocks = [line for line in lines if line.startswith("vclk1 ")]
    if len(clocks) != 1:
        fail(f"{path}: {len(clocks)} clk1 sources, expected 1")
    pulse = re.search(rf"pulse\(0 {NUMBER} ({NUMBER})n ({NUMBER})n {NUMBER}n {NUMBER}n ({NUMBER})n\)", clocks[0])
    if not pulse:
        fail(f"{path}: cannot read the clk1 pulse")
    delay, ramp, period = map(float, pulse.groups())
    return title.groups(), delay + ramp / 2, period


def read_waves(path):
    rows = open(path).read().splitlines()
    if not rows:
        fail(f"{path}: empty")
    names = rows[0].split()
    needed = ["time", "v(clk1)"] + [f"v(dout1_{bit})" for bit in range(BITS)]
    missing = [name for name in needed if name not in names]
    if missing:
        fail(f"{path}: {len(missing)} columns missing, first {missing[0]}")
    columns = {name: [] for name in needed}
    index = {name: names.index(name) for name in needed}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split()
        if len(fields) != len(names):
            fail(f"{path}: line {number} has {len(fields)} fields, expected {len(names)}")
        try:
            values = [float(field) for field in fields]
        except ValueError:
            fail(f"{path}: unparsed line {number}")
        for name in needed:
            columns[name].append(values[index[name]])
    if len(columns["time"]) < 100:
        fail(f"{path}: {len(columns['time'])} time points, the run did not finish")
    columns["time"] = [time * 1e9 for time in columns["time"]]
    return columns


def at(times, values, time):
    for position, point in enumerate(times):
        if point >= time:
            return values[position]
    fail(f"no sample at {time:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deck")
    parser.add_argument("waves")
    parser.add_argument("--first", type=lambda text: int(text, 0), default=0x5A5AA5A5)
    parser.add_argument("--second", type=lambda text: int(text, 0), default=0xA5A5A5A5)
    args = parser.parse_args()

    (corner, vdd, temperature, load, ramp), first_edge, period = read_deck(args.deck)
    vdd = float(vdd)
    waves = read_waves(args.waves)
    times, clock = waves["time"], waves["v(clk1)"]
    words = [args.first, args.second, args.first]

    # EDGES
    rises = [times[k] for k in range(1, len(times)) if clock[k - 1] < vdd / 2 <= clock[k]]
    if len(rises) < 3:
        fail(f"{len(rises)} rising clk1 edges, expected at least 3")
    for k in range(3):
        if abs(rises[k] - (first_edge + k * period)) > 0.02:
            fail(f"rising edge {k} at {rises[k]:.3f} ns, expected {first_edge + k * period:.3f} ns")
    end = times[-1]
    if end < rises[2] + period / 2 + 1.0:
        fail(f"the run ends at {end:.3f} ns, before the last read settles")

    print(f"corner {corner}, {vdd} V, {temperature} C, dout1 load {load} pF, input ramp {ramp} ns, "
          f"clk1 period {period} ns")
    print(f"{'read':>4} {'bit':>3} {'old':>3} {'new':>3} {'depart ns':>10} {'valid ns':>9}")
    departures, valids = [], []
    for read in (1, 2):
        edge = rises[read]
        fall = edge + period / 2
        stop = rises[read + 1] if read + 1 < len(rises) else end
        for bit in range(BITS):
            old, new = (words[read - 1] >> bit) & 1, (words[read] >> bit) & 1
            values = waves[f"v(dout1_{bit})"]
            before = at(times, values, edge - 0.05)
            if abs(before - vdd * old) > 0.1 * vdd:
                fail(f"read {read} bit {bit}: {before:.3f} V before the edge, the previous word was not read")
            settled = at(times, values, stop - 0.05)
            if abs(settled - vdd * new) > 0.1 * vdd:
                fail(f"read {read} bit {bit}: settles at {settled:.3f} V, expected {vdd * new:.2f} V")

            depart = None
            valid = None
            for position, time in enumerate(times):
                if time <= edge or time >= stop:
                    continue
                away = abs(values[position] - vdd * old) > 0.1 * vdd
                if depart is None and away:
                    depart = time - edge
                if time > fall and abs(values[position] - vdd * new) > 0.1 * vdd:
                    valid = None
                elif time > fall and valid is None:
                    valid = time - fall
            if old != new and depart is None:
                fail(f"read {read} bit {bit}: changes value but never leaves the old level")
            if valid is None:
                fail(f"read {read} bit {bit}: never settles after the falling edge")
            if depart is not None:
                departures.append((depart, read, bit, old, new))
            if old != new:
                valids.append((valid, read, bit, old, new))
            shown = f"{depart:10.3f}" if depart is not None else f"{'none':>10}"
            print(f"{read:>4} {bit:>3} {old:>3} {new:>3} {shown} {valid:9.3f}")

    if not departures or not valids:
        fail("no departures or no valid times")
    depart, read, bit, old, new = min(departures)
    print(f"hold (earliest departure after rising clk1) {depart:.3f} ns: read {read}, dout1[{bit}] {old}->{new}")
    valid, read, bit, old, new = max(valids)
    print(f"new data valid (latest after falling clk1) {valid:.3f} ns: read {read}, dout1[{bit}] {old}->{new}")


if __name__ == "__main__":
    main()
