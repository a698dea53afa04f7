#!/usr/bin/env python3
"""Write the SRAM timing view that every timing step of the project reads.

The kit's view gives the read port's data only arcs from the falling edge of clk1, so a timer never checks how long
the old word stays on dout1 after the rising edge of the next selected read. The copy adds a rising-edge arc from
clk1 to every dout1 bit whose delay is the macro's output hold, so that each read capture's hold is timed against
it. The arc's delay is far below the falling-edge arc's, so it never sets a setup path.
"""

import argparse
import os
import re
import sys


def fail(message):
    print(f"sram_view: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the kit's Liberty view of the macro")
    parser.add_argument("--hold-ns", required=True, type=float, help="dout1 hold after the rising clk1 edge")
    parser.add_argument("--transition-ns", required=True, type=float, help="dout1 transition of the arc")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if not 0.0 < options.hold_ns < 5.0:
        fail(f"hold of {options.hold_ns} ns is outside 0 to 5 ns")
    if not 0.0 < options.transition_ns < 1.0:
        fail(f"transition of {options.transition_ns} ns is outside 0 to 1 ns")

    text = open(options.lib).read()

    # The bus dout1 holds one pin group for all 32 bits, with one falling-edge timing group.
    pin = re.compile(r"(pin\(dout1\[31:0\]\)\s*\{\s*\n)(\s*)timing\(\)\s*\{")
    matches = list(pin.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} pin groups dout1[31:0] with a timing group in {options.lib}, expected 1")
    match = matches[0]
    falling = re.compile(r"related_pin\s*:\s*\"clk1\"\s*;\s*timing_type\s*:\s*falling_edge\s*;")
    if not falling.search(text, match.end(), match.end() + 400):
        fail("the timing group of dout1[31:0] is not the falling-edge arc from clk1")
    if re.search(r"timing_type\s*:\s*rising_edge", text[match.start():]):
        fail("the kit's view already gives a rising-edge arc after dout1; the copy would time it twice")

    indent = match.group(2)
    hold = f"{options.hold_ns:.3f}"
    transition = f"{options.transition_ns:.3f}"
    arc = [
        "timing(){",
        "    timing_sense : non_unate;",
        "    related_pin : \"clk1\";",
        "    timing_type : rising_edge;",
        f"    cell_rise(scalar) {{ values(\"{hold}\"); }}",
        f"    cell_fall(scalar) {{ values(\"{hold}\"); }}",
        f"    rise_transition(scalar) {{ values(\"{transition}\"); }}",
        f"    fall_transition(scalar) {{ values(\"{transition}\"); }}",
        "}",
    ]
    block = "".join(f"{indent}{line}\n" for line in arc)
    view = text[:match.end(1)] + block + text[match.end(1):]

    if view.count("timing_type : rising_edge;") != 1:
        fail("the written view does not hold exactly one rising-edge arc")
    with open(options.out + ".new", "w") as handle:
        handle.write(view)
    os.replace(options.out + ".new", options.out)
    print(f"sram_view: {options.out}: dout1[31:0] hold {hold} ns after the rising edge of clk1")


if __name__ == "__main__":
    main()
