#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

TOOL_VARIABLES = ("PNR", "OPENROAD", "KLAYOUT")
TRACED = "open,openat,openat2,rename,renameat,renameat2"
WRITE_FLAGS = ("O_WRONLY", "O_RDWR", "O_CREAT", "O_TRUNC")
CALL = re.compile(r'^(\d+)\s+([\d.]+)\s+(?:open|openat|openat2)\((AT_FDCWD, |)"((?:[^"\\]|\\.)*)",\s*([A-Z_|]+)')
RENAME = re.compile(r'^(\d+)\s+([\d.]+)\s+rename(?:at2?)?\(.*"(?:[^"\\]|\\.)*",\s*(AT_FDCWD, |)"((?:[^"\\]|\\.)*)"')
SETTINGS_FILE = re.compile(r"^flow/settings(_\w+)?\.tcl$")


def arguments():
    parser = argparse.ArgumentParser(
        description="Check that a content stamp covers every file that its step's tool sessions read.",
        epilog="With a command after --, the stamp is removed and the command (a make of the step) runs with the "
        "layout tool, OpenROAD, KLayout and PYTHON_EXE traced; without one, the traces already in TRACES are read.")
    parser.add_argument("stamp", help="the step's stamp, $(PNR_DIR)/stamps/NAME.stamp")
    parser.add_argument("traces", help="folder for the traces")
    parser.add_argument("--inputs", help="the stamp's input list to check, instead of STAMP.inputs")
    parser.add_argument("--with", dest="others", action="append", default=[], metavar="STAMP",
                        help="a further stamp that the step depends on, whose inputs count as covered too")
    parser.add_argument("--root", action="append", default=[],
                        help="a further folder whose files must be covered (the checkout, the build, the kit and "
                        "sign-off's SDC procedures are always)")
    parser.add_argument("--list", action="store_true", help="print every file read, covered or not")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    return parser.parse_args()


def wrap_tools(traces):
    """Folder of commands that run the layout tool, OpenROAD, KLayout and PYTHON_EXE under strace, each session
    into a trace of its own. The tools are those that make names."""
    folder = os.path.join(traces, "bin")
    os.makedirs(folder)
    names = []
    for variable in TOOL_VARIABLES:
        value = subprocess.run(["make", "-s", "--no-print-directory", f"print-{variable}"], capture_output=True,
                               text=True).stdout.split()
        if not value:
            sys.exit(f"stamp_reads: make names no {variable}")
        names.append(value[0])
    python = os.environ.get("PYTHON_EXE", "python3")
    wrapped = {}
    for name, command in [(os.path.basename(name), name) for name in names] + [("python_exe", python)]:
        real = shutil.which(command)
        if real is None:
            sys.exit(f"stamp_reads: {command} is not on the path")
        wrapper = os.path.join(folder, name)
        with open(wrapper, "w") as file:
            file.write("#!/bin/sh\n"
                       f'exec strace -f --seccomp-bpf -qq -ttt -e trace={TRACED} -o "{traces}/trace.$$" "{real}" "$@"\n')
        os.chmod(wrapper, 0o755)
        wrapped[name] = wrapper
    return folder, wrapped


def run_step(arguments):
    traces = os.path.abspath(arguments.traces)
    shutil.rmtree(traces, ignore_errors=True)
    folder, wrapped = wrap_tools(traces)
    for path in (arguments.stamp, arguments.stamp + ".checked"):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, PATH=folder + os.pathsep + os.environ["PATH"], PYTHON_EXE=wrapped["python_exe"])
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    print("stamp_reads: " + " ".join(command), flush=True)
    status = subprocess.call(command, env=environment)
    if status:
        sys.exit(f"stamp_reads: the step failed (exit {status}), so its reads were not checked")


def opened(traces):
    """(time, path, written) of every open call in the traces, in the order of their times. A file renamed into
    place counts as written."""
    calls = []
    for name in os.listdir(traces):
        if not name.startswith("trace."):
            continue
        with open(os.path.join(traces, name), errors="replace") as file:
            for line in file:
                match = CALL.match(line)
                renamed = RENAME.match(line)
                if not match and not renamed:
                    continue
                path = (match or renamed)[4].encode().decode("unicode_escape")
                if not (match or renamed)[3] and not os.path.isabs(path):
                    continue
                written = bool(renamed) or any(flag in match[5].split("|") for flag in WRITE_FLAGS)
                match = match or renamed
                calls.append((float(match[2]), os.path.realpath(path), written))
    return sorted(calls)


def stamp_inputs(listing, seen=None):
    """Real paths of a stamp's inputs, with those of the stamps among them"""
    seen = set() if seen is None else seen
    if listing in seen or not os.path.exists(listing):
        return set()
    seen.add(listing)
    paths = set()
    with open(listing) as file:
        for line in file:
            path = os.path.realpath(line.rstrip("\n")[66:])
            paths.add(path)
            if path.endswith(".stamp"):
                paths |= stamp_inputs(path + ".inputs", seen)
    return paths


def main():
    options = arguments()
    if options.command:
        run_step(options)
    if not os.path.isdir(options.traces):
        sys.exit(f"stamp_reads: no traces in {options.traces}")

    pnr_dir = os.path.dirname(os.path.dirname(os.path.abspath(options.stamp)))
    roots = [os.getcwd(), os.path.dirname(pnr_dir), os.environ.get("PDK_ROOT", "/opt/pdk"),
             os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "/opt/signoff"] + options.root
    roots = [os.path.realpath(root) + os.sep for root in roots]
    traces = os.path.realpath(options.traces) + os.sep
    checkout = os.path.realpath(os.getcwd()) + os.sep

    listing = options.inputs or options.stamp + ".inputs"
    if not os.path.exists(listing):
        sys.exit(f"stamp_reads: {listing} is missing")
    covered = stamp_inputs(os.path.abspath(listing))
    for other in options.others:
        covered |= stamp_inputs(os.path.abspath(other + ".inputs"))
    sections = any(os.sep + "settings" + os.sep in path and path.startswith(os.path.realpath(pnr_dir))
                   for path in covered)

    # The clock report names the commit that it ran at, which git reads from the checkout's own records.
    git = os.path.join(checkout, ".git")
    written = set()
    reads = {}
    for _, path, writes in opened(options.traces):
        if writes:
            written.add(path)
        elif path not in written and os.path.isfile(path) and not path.startswith(traces) \
                and not (path == git or path.startswith(git + os.sep)) and any(path.startswith(root) for root in roots):
            reads.setdefault(path, None)
    if not reads:
        sys.exit("stamp_reads: the traces hold no read of a project, build or kit file, so the step ran no session")

    missed = []
    for path in reads:
        name = path[len(checkout):] if path.startswith(checkout) else path
        if path in covered:
            how = "covered"
        elif sections and SETTINGS_FILE.match(name):
            how = "covered by its sections"
        else:
            how = "NOT COVERED"
            missed.append(name)
        if options.list or how == "NOT COVERED":
            print(f"  {how:24} {name}")
    print(f"stamp_reads: {options.stamp} covers {len(reads) - len(missed)} of the {len(reads)} files that the "
          f"step read{'' if missed else ', every one'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
