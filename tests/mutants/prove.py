#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL = ROOT / "rtl"
BUDGET_S = 300


def block(text):
    return text.strip("\n") + "\n"


STATUS_REQUEST_RESET = block("""
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_req_q <= 1'b0;
    end else begin
      status_req_q <= !status_ack_core;
    end
  end
""")

CORE_RESETTING_RESET = block("""
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_resetting_q <= 1'b1;
    end else begin
      core_resetting_q <= 1'b0;
    end
  end
""")

SAMPLE_VALID_RESET = block("""
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      smp_last_q <= 1'b0;
      smp_ok_q <= 1'b0;
    end else begin
      smp_valid_q <= pass_sample;
""")

BYPASS_ACTIVE_RESET = block("""
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      corr_bypass_q <= 1'b0;
    end else if (dwell_start) begin
      corr_bypass_q <= corr_bypass_pending;
    end
  end
""")

# name: (module, the miter's top, RTL files, (text, mutant's text), (text, control's text))
PROOFS = {
    "status_capture": (
        "pru_ahb_regs", "status_capture", ["pru_pkg.sv", "pru_sync.sv", "pru_clock_gate.sv", "pru_ahb_regs.sv"],
        ("assign status_capture = status_req_fab && !status_ack_q;", "assign status_capture = status_req_fab && 1'b1;"),
        ("assign status_capture = status_req_fab && !status_ack_q;", "assign status_capture = 1'b0 && !status_ack_q;")),
    "status_request": (
        "pru_cfg_cdc", "status_request", ["pru_pkg.sv", "pru_sync.sv", "pru_clock_gate.sv", "pru_cfg_cdc.sv"],
        (STATUS_REQUEST_RESET, block("""
  always_ff @(posedge clk_core) begin
    status_req_q <= !status_ack_core;
  end
""")),
        (CORE_RESETTING_RESET, block("""
  always_ff @(posedge clk_core) begin
    core_resetting_q <= 1'b0;
  end
"""))),
    "sample_valid": (
        "pru_seq", "sample_valid", ["pru_pkg.sv", "pru_clock_gate.sv", "pru_seq.sv"],
        (SAMPLE_VALID_RESET, block("""
  always_ff @(posedge clk_core) begin
    smp_valid_q <= pass_sample;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_first_q <= 1'b0;
      smp_last_q <= 1'b0;
      smp_ok_q <= 1'b0;
    end else begin
""")),
        (SAMPLE_VALID_RESET, SAMPLE_VALID_RESET.replace("      smp_valid_q <= pass_sample;", "      smp_valid_q <= 1'b0;"))),
    "sample_gate": (
        "pru_seq", "sample_gate", ["pru_pkg.sv", "pru_clock_gate.sv", "pru_seq.sv"],
        ("    .enable  (pass_sample || take_gate),", "    .enable  (1'b1),"),
        ("    .enable  (pass_sample || take_gate),", "    .enable  (1'b0),")),
    "bypass_active": (
        "pru_seq", "bypass_active", ["pru_pkg.sv", "pru_clock_gate.sv", "pru_seq.sv", "pru_cordic.sv", "pru_burst.sv"],
        (BYPASS_ACTIVE_RESET, block("""
  always_ff @(posedge clk_core) begin
    if (dwell_start) begin
      corr_bypass_q <= corr_bypass_pending;
    end
  end
""")),
        (BYPASS_ACTIVE_RESET, BYPASS_ACTIVE_RESET.replace("end else if (dwell_start)", "end else if (valid_burst_end)"))),
}

# Multiclock semantics: every flop and latch becomes logic on one global step, so clocks and asynchronous resets
# may change at any step. All state starts at zero.
SCRIPT = """
read_slang {defines}--top {top} {files}
prep -top {top}
memory_map
opt_clean
setundef -undriven -init -zero
memory_nordff
clk2fflogic
opt_clean
chformal -live -fair -cover -remove
flatten
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit {aig}
"""


def mutate(module, change, path):
    """The module renamed to MODULE_mutant, with the one change made; fails unless the text occurs exactly once."""
    text = (RTL / f"{module}.sv").read_text()
    old, new = change
    if text.count(old) != 1:
        raise SystemExit(f"prove: {old.strip()!r} occurs {text.count(old)} times in rtl/{module}.sv, not once")
    text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text.replace(old, new), flags=re.M)
    if renamed != 1:
        raise SystemExit(f"prove: rtl/{module}.sv does not declare {module} once")
    path.write_text(text)


def run(name, which, change, folder, defines):
    """'proved', 'differs' or a reason why there is no answer."""
    module, top, files, _, _ = PROOFS[name]
    folder.mkdir(parents=True, exist_ok=True)
    mutated = folder / f"{module}_mutant.sv"
    mutate(module, change, mutated)
    sources = [RTL / file for file in files] + [HERE / "clock_gate_cell.sv", mutated, HERE / f"{top}.sv"]
    aig = folder / "miter.aig"
    (folder / "miter.ys").write_text(SCRIPT.format(defines=defines, top=top, files=" ".join(map(str, sources)), aig=aig))
    env = dict(os.environ, TMPDIR="/tmp")
    try:
        with open(folder / "yosys.log", "w") as log:
            done = subprocess.run(["yosys", "-s", str(folder / "miter.ys")], stdout=log, stderr=subprocess.STDOUT, env=env)
        if done.returncode != 0:
            return f"yosys failed, see {folder / 'yosys.log'}"
        done = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; print_stats; dprove -v"], capture_output=True,
                              text=True, timeout=BUDGET_S, env=env)
    except FileNotFoundError as missing:
        return f"{missing.filename} is not installed"
    except subprocess.TimeoutExpired:
        return f"no answer within {BUDGET_S} s"
    (folder / "abc.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        return f"yosys-abc failed, see {folder / 'abc.log'}"
    if re.search(r"^Networks are equivalent", done.stdout, re.M):
        return "proved"
    if re.search(r"^Networks are not equivalent", done.stdout, re.M | re.I):
        return "differs"
    return f"undecided, see {folder / 'abc.log'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("names", nargs="*", default=list(PROOFS))
    parser.add_argument("--design", type=Path, help="design file whose defines select the RTL, such as a speed grade")
    args = parser.parse_intermixed_args()
    defines = ""
    if args.design:
        given = json.loads(args.design.read_text()).get("defines") or {}
        defines = "".join(f"-D {name}={value} " for name, value in given.items())
        print(f"defines: {defines.strip() or 'none'}")
    passed = failed = 0
    for name in args.names:
        _, _, _, mutant, control = PROOFS[name]
        for which, change, wanted in (("mutant", mutant, "proved"), ("control", control, "differs")):
            start = time.monotonic()
            found = run(name, which, change, args.out.resolve() / name / which, defines)
            seconds = time.monotonic() - start
            if found == wanted:
                passed += 1
                print(f"PASS  {name} {which}: {found} ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL  {name} {which}: {found}, {wanted} expected ({seconds:.0f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
