#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL = ROOT / "rtl"

# The written-out adders of the 90 MHz grade. The testbench's random data rarely sends a carry through more than a
# few bits, so a lost prefix term near the top of a tree survives the mutant draw; each adder is proved equal to a
# plain add here instead, for every operand.
# name: (file, text that starts the adder, text that ends it, operand width, carry input, wrapper body)
ADDERS = {
    "burst_sums": ("pru_burst.sv", "  function automatic logic [35:0] add_fast(", "  endfunction\n", 36, False,
                   "assign result = add_fast(a, b);"),
    "cordic_angles": ("pru_cordic.sv", "  function automatic logic [23:0] add_carry(", "  endfunction\n", 24, True,
                      "assign result = add_carry(a, b, carry_in);"),
    "tracker_state": ("pru_tracker.sv", "  function automatic logic [31:0] add_fast(", "  endfunction\n", 32, True,
                      "assign result = add_fast(a, b, carry_in);"),
    "nco_accumulator": ("pru_corr_nco.sv", "  (* keep *) logic [22:0] carry_generate [6];",
                        "  assign nco_sum = half_sum ^ {carry_generate[5], 1'b0};\n", 24, False,
                        "assign nco_q = a;\n  assign nco_step = b;\n  assign result = nco_sum;"),
}

# A carry lost at the top of each tree, where only a carry from the lowest bits through every bit above shows it.
CONTROLS = {
    "burst_sums": ("| (group_propagate[bit_index] & group_generate[bit_index - span]);",
                   "| (span == 32 && bit_index == 34 ? 1'b0 : group_propagate[bit_index] & group_generate[bit_index - span]);"),
    "cordic_angles": ("| (group_propagate[bit_index] & group_generate[bit_index - span]);",
                      "| (span == 16 && bit_index == 22 ? 1'b0 : group_propagate[bit_index] & group_generate[bit_index - span]);"),
    "tracker_state": ("| (group_propagate[bit_index] & group_generate[bit_index - span]);",
                      "| (span == 16 && bit_index == 30 ? 1'b0 : group_propagate[bit_index] & group_generate[bit_index - span]);"),
    "nco_accumulator": ("| (carry_propagate[level] & (carry_generate[level] << (1 << level)));",
                        "| (carry_propagate[level] & (carry_generate[level] << (1 << level)) & ~(level == 4 ? 23'h40_0000 : 23'h0));"),
}

SCRIPT = """
read_slang --top adder_check {wrapper}
prep -top adder_check
chformal -lower
flatten
sat -prove-asserts -set-def-inputs -verify -show-inputs
"""


def extract(name, change):
    """The adder's text from the RTL, with an optional (text, replacement) made once; fails unless each text occurs once."""
    file, start, end, _, _, _ = ADDERS[name]
    text = (RTL / file).read_text()
    if text.count(start) != 1:
        raise SystemExit(f"prefix_adders: the start of {name} occurs {text.count(start)} times in rtl/{file}, not once")
    first = text.index(start)
    last = text.find(end, first)
    if last < 0:
        raise SystemExit(f"prefix_adders: the end of {name} is missing from rtl/{file}")
    adder = text[first:last + len(end)]
    if change:
        old, new = change
        if adder.count(old) != 1:
            raise SystemExit(f"prefix_adders: {old!r} occurs {adder.count(old)} times in {name}, not once")
        adder = adder.replace(old, new)
    return adder


def wrapper(name, adder):
    _, _, _, width, carry, body = ADDERS[name]
    reference = "a + b + carry_in" if carry else "a + b"
    return f"""module adder_check (
  input  logic [{width - 1}:0] a,
  input  logic [{width - 1}:0] b,
  input  logic        carry_in
);

  logic [{width - 1}:0] result;
  logic [{width - 1}:0] nco_q;
  logic [{width - 1}:0] nco_step;

{adder}
  {body}

  always_comb begin
    assert (result == {width}'({reference}));
  end

endmodule
"""


def run(name, change, folder):
    """'equal', 'differs' or a reason why there is no answer."""
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "adder_check.sv"
    source.write_text(wrapper(name, extract(name, change)))
    (folder / "check.ys").write_text(SCRIPT.format(wrapper=source))
    env = dict(os.environ, TMPDIR="/tmp")
    try:
        done = subprocess.run(["yosys", "-s", str(folder / "check.ys")], capture_output=True, text=True, timeout=300,
                              env=env)
    except FileNotFoundError as missing:
        return f"{missing.filename} is not installed"
    except subprocess.TimeoutExpired:
        return "no answer within 300 s"
    (folder / "yosys.log").write_text(done.stdout + done.stderr)
    if done.returncode == 0 and re.search(r"SAT proof finished - no model found: SUCCESS!", done.stdout):
        return "equal"
    if re.search(r"SAT proof finished - model found: FAIL!", done.stdout):
        return "differs"
    return f"no answer, see {folder / 'yosys.log'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("names", nargs="*", default=list(ADDERS))
    args = parser.parse_intermixed_args()
    passed = failed = 0
    for name in args.names:
        for which, change, wanted in (("adder", None, "equal"), ("control", CONTROLS[name], "differs")):
            found = run(name, change, args.out.resolve() / name / which)
            if found == wanted:
                passed += 1
                print(f"PASS  {name} {which}: {found}")
            else:
                failed += 1
                print(f"FAIL  {name} {which}: {found}, {wanted} expected")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
