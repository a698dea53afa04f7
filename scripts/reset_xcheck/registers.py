#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

RESETS = ("core", "rx", "fab")
ASYNC_CELLS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SYNC_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_PORTS = ("ARST", "ALOAD", "SET", "CLR")
LITERAL = re.compile(r"^(\d+)'[bodh][0-9a-fA-F_xXzZ]+$")


class ListError(Exception):
    pass


def fail(message):
    print(f"reset_xcheck: FAILED, {message}")
    sys.exit(1)


# REGISTER LIST
def literal_width(text):
    body = text.strip()
    if body.startswith("{") and body.endswith("}"):
        parts = [part.strip() for part in body[1:-1].split(",")]
    else:
        parts = [body]
    width = 0
    for part in parts:
        match = LITERAL.match(part)
        if not match:
            raise ListError(f"'{part}' is not a sized literal")
        width += int(match.group(1))
    return width


def expand(path):
    match = re.search(r"\[(\d+)\.\.(\d+)\]", path)
    if not match:
        return [path]
    first, last = int(match.group(1)), int(match.group(2))
    paths = []
    for index in range(first, last + 1):
        paths += expand(path[:match.start()] + f"[{index}]" + path[match.end():])
    return paths


def read_list(path):
    registers = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        try:
            fields = text.split(None, 3)
            if len(fields) != 4:
                raise ListError("expected a register, its reset, the resets that also clear it, and its value")
            name, reset, also, value = fields
            if reset not in RESETS + ("-",):
                raise ListError(f"unknown reset '{reset}'")
            also_resets = [] if also == "-" else also.split(",")
            for other in also_resets:
                if other not in RESETS:
                    raise ListError(f"unknown reset '{other}'")
            vector = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
            if vector:
                base, msb, lsb = vector.group(1), int(vector.group(2)), int(vector.group(3))
            else:
                base, msb, lsb = name, None, None
            if msb is not None and msb < lsb:
                raise ListError("ranges are written [msb:lsb]")
            width = 1 if msb is None else msb - lsb + 1
            if literal_width(value) != width:
                raise ListError(f"the value has {literal_width(value)} bits, the register {width}")
            if reset == "-" and not also_resets:
                raise ListError("no reset clears it")
        except ListError as error:
            fail(f"{path}:{number}: {error}")
        for scope_path in expand(base):
            registers.append({
                "path": scope_path, "msb": msb, "lsb": lsb, "width": width, "reset": reset,
                "clears": ([reset] if reset != "-" else []) + also_resets, "value": value,
                "name": scope_path if msb is None else f"{scope_path}[{msb}:{lsb}]"})
    names = collections.Counter(register["path"] for register in registers)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        fail(f"{path} lists {', '.join(twice)} more than once")
    return registers


def bits_of(register):
    if register["msb"] is None:
        return [0]
    return list(range(register["msb"], register["lsb"] - 1, -1))


# PIN LIST
# Cell pins that are not register outputs but must be known after reset: the enable of each SRAM port's clock gate
# and the macro's clock pins.
def read_pins(path):
    pins = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        try:
            fields = text.split(None, 2)
            if len(fields) != 3:
                raise ListError("expected a pin, the resets after which it has its value, and the value")
            name, clears, value = fields
            if "." not in name:
                raise ListError(f"'{name}' is not written as instance.pin")
            clear_resets = [] if clears == "-" else clears.split(",")
            for reset in clear_resets:
                if reset not in RESETS:
                    raise ListError(f"unknown reset '{reset}'")
            if literal_width(value) != 1:
                raise ListError("a pin's value has one bit")
        except ListError as error:
            fail(f"{path}:{number}: {error}")
        instance, pin = name.rsplit(".", 1)
        pins.append({
            "path": name, "instance": instance, "pin": pin, "msb": None, "lsb": None, "width": 1, "reset": "-",
            "clears": clear_resets, "value": value, "name": name})
    names = collections.Counter(pin["path"] for pin in pins)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        fail(f"{path} lists {', '.join(twice)} more than once")
    return pins


# RTL FLOPS
# Synthesis-free elaboration: every flop bit under each of its visible names, and whether it has an active
# asynchronous reset or load. Library cells and macros are returned with their pins' nets.
def rtl_flops(arguments):
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "design.json")
        commands = [f"read_liberty -lib {library}" for library in arguments.lib]
        options = [f"-I {folder_name}" for folder_name in arguments.include]
        options += [f"-D {define}" for define in arguments.define]
        commands.append(f"read_slang {' '.join(options)} --top {arguments.top} {' '.join(arguments.sources)}")
        commands += ["flatten", "opt_clean", f"write_json {netlist}"]
        try:
            run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        except OSError as error:
            fail(f"the RTL could not be elaborated: {error}")
        if run.returncode != 0:
            print(run.stdout[-3000:], run.stderr[-3000:])
            fail("the RTL could not be elaborated to list its flops")
        module = json.load(open(netlist))["modules"][arguments.top]

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        count = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = offset + (count - 1 - position if net.get("upto") else position)
            names[bit].append((name, index))

    flops = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind not in ASYNC_CELLS and kind not in SYNC_CELLS:
            continue
        controls = [bit for port in ASYNC_PORTS for bit in cell["connections"].get(port, [])]
        active = kind in ASYNC_CELLS and any(isinstance(bit, int) for bit in controls)
        for bit in cell["connections"]["Q"]:
            for key in names.get(bit, []):
                flops[key] = {"async": active, "reference": None, "id": bit}

    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$"):
            continue
        cells[name] = {"type": cell["type"], "pins": {pin: tuple(bits) for pin, bits in cell["connections"].items()
                                                      if len(bits) == 1}}
    return flops, cells


def rtl_reference(register, flops):
    if any((register["path"], bit) not in flops for bit in bits_of(register)):
        return None
    if register["msb"] is None:
        return f"reset_xcheck_tb.dut.{register['path']}"
    return f"reset_xcheck_tb.dut.{register['path']}[{register['msb']}:{register['lsb']}]"


# NETLIST FLOPS
# Instances keep the register's name and bit, then '$' and the kind of flop that synthesis made of it.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(")
NET = re.compile(r"\.(\w+)\s*\(\s*([^(){},]+?)\s*\)")


def netlist_flops(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"the netlist cannot be read: {error}")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        fail(f"{path} holds no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    # A reset or set pin on a tie cell's high output never acts, as on a spare flop whose reset a change tied off.
    high = set()
    for cell, _instance, pins_text in INSTANCE.findall(body):
        if "conb" in cell:
            tie = re.search(r"\.HI\(\s*([^)\s]+)\s*\)", pins_text)
            if tie:
                high.add(tie.group(1))

    flops = {}
    unnamed = []
    duplicates = []
    for _cell, instance, pins_text in INSTANCE.findall(body):
        pins = set(PIN.findall(pins_text))
        if "CLK" not in pins or "Q" not in pins:
            continue
        nets = dict(re.findall(r"\.(RESET_B|SET_B)\(\s*([^)\s]+)\s*\)", pins_text))
        active = any(pin in pins and nets.get(pin) not in high for pin in ("RESET_B", "SET_B"))
        name = instance[1:] if instance.startswith("\\") else instance
        source = name.split("$", 1)[0]
        match = re.match(r"^(.*)\[(\d+)\]$", source)
        key = (match.group(1), int(match.group(2))) if match else (source, 0)
        if not source:
            unnamed.append((name, active))
            continue
        if key in flops:
            duplicates.append(name)
        reference = f"reset_xcheck_tb.dut.{instance} .Q" if instance.startswith("\\") \
            else f"reset_xcheck_tb.dut.{instance}.Q"
        flops[key] = {"async": active, "reference": reference, "id": name}
    if not flops:
        fail(f"{path} holds no flops under {top}")

    cells = {}
    for cell, instance, pins_text in INSTANCE.findall(body):
        name = instance[1:] if instance.startswith("\\") else instance
        cells[name] = {"type": cell, "pins": {pin: net.strip() for pin, net in NET.findall(pins_text)}}
    return flops, unnamed, duplicates, cells


# MATCHING
def match(registers, flops):
    faults = []
    claimed = set()
    for register in registers:
        for bit in bits_of(register):
            key = (register["path"], bit)
            label = register["path"] if register["msb"] is None else f"{register['path']}[{bit}]"
            flop = flops.get(key)
            if flop is None:
                faults.append(f"{label} is listed but no flop of that name was found")
                continue
            claimed.add(flop["id"])
            if register["reset"] != "-" and not flop["async"]:
                faults.append(f"{label} is listed with reset {register['reset']} but its flop has no "
                              "asynchronous reset")
            if register["reset"] == "-" and flop["async"]:
                faults.append(f"{label} is listed without a reset of its own but its flop has one")
    # A flop may stand under several names (a register and the port it drives), and one of them is enough.
    unlisted = {}
    for key, flop in sorted(flops.items()):
        if flop["async"] and flop["id"] not in claimed:
            unlisted.setdefault(flop["id"], key)
    for path, bit in unlisted.values():
        faults.append(f"{path}[{bit}] has an asynchronous reset but is not in the list")
    return faults


# Every clock pin of every SRAM macro is listed, and so is the enable of each clock gate that drives one, directly or
# through clock buffers.
MACRO_PREFIX = "sky130_sram_"
MACRO_CLOCK_PINS = ("clk0", "clk1")
OUTPUT_PINS = ("X", "Y", "GCLK")


def match_pins(pins, cells):
    faults = []
    listed = {pin["path"] for pin in pins}
    for pin in pins:
        cell = cells.get(pin["instance"])
        if cell is None:
            faults.append(f"{pin['name']} is listed but no instance {pin['instance']} was found")
        elif pin["pin"] not in cell["pins"]:
            faults.append(f"{pin['name']} is listed but {pin['instance']} ({cell['type']}) has no such pin")

    drivers = {}
    for name, cell in cells.items():
        for pin_name in OUTPUT_PINS:
            if pin_name in cell["pins"]:
                drivers[cell["pins"][pin_name]] = name

    macros = sorted(name for name, cell in cells.items() if cell["type"].startswith(MACRO_PREFIX))
    if not macros:
        faults.append("no SRAM macro was found")
    for macro in macros:
        for pin_name in MACRO_CLOCK_PINS:
            if f"{macro}.{pin_name}" not in listed:
                faults.append(f"{macro}.{pin_name} is a macro clock pin but is not in the list")
            net = cells[macro]["pins"].get(pin_name)
            for _step in range(16):
                driver = cells.get(drivers.get(net))
                if driver is None:
                    break
                if "GATE" in driver["pins"] and "GCLK" in driver["pins"]:
                    gate = f"{drivers[net]}.GATE"
                    if gate not in listed:
                        faults.append(f"{gate} enables the clock of {macro}.{pin_name} but is not in the list")
                    break
                if set(driver["pins"]) not in ({"A", "X"}, {"A", "Y"}):
                    break
                net = driver["pins"]["A"]
    return faults


# TESTBENCH MODULE
def write_module(path, registers, references, faults, origin, list_path, pin_count):
    lines = [
        f"// Generated by scripts/reset_xcheck/registers.py from {list_path} and {origin}.",
        "module reset_xcheck_registers;",
        "",
        f"  localparam int COUNT = {len(registers)};",
        f"  localparam int PINS = {pin_count};",
        f"  localparam int LIST_FAULTS = {len(faults)};",
        f"  localparam int BITS = {sum(register['width'] for register in registers)};",
        "",
        "  wire  [63:0] now [COUNT];",
        "  logic [63:0] expected [COUNT];",
        "  logic [2:0]  clears [COUNT];      // rst_fab_n, rst_rx_n, rst_core_n",
        "",
    ]
    for index, (register, reference) in enumerate(zip(registers, references)):
        lines.append(f"  assign now[{index}] = 64'({reference});")
    lines += ["", "  initial begin"]
    for index, register in enumerate(registers):
        mask = sum(1 << RESETS.index(reset) for reset in register["clears"])
        lines.append(f"    expected[{index}] = 64'({register['value']});")
        lines.append(f"    clears[{index}] = 3'b{mask:03b};")
    lines += ["  end", "", "  function automatic string name(input int index);", "    case (index)"]
    for index, register in enumerate(registers):
        lines.append(f"      {index}: return \"{register['name']}\";")
    lines += ["      default: return \"?\";", "    endcase", "  endfunction", "", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=os.path.join(os.path.dirname(__file__), "registers.txt"))
    parser.add_argument("--top", default="pru")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("sources", nargs="*")
    arguments = parser.parse_args()

    registers = read_list(arguments.list)
    pins = read_pins(arguments.pins) if arguments.pins else []

    if arguments.netlist:
        flops, unnamed, duplicates, cells = netlist_flops(arguments.netlist, arguments.top)
        origin = arguments.netlist
    else:
        if not arguments.sources:
            fail("no RTL sources given")
        (flops, cells), unnamed, duplicates = rtl_flops(arguments), [], []
        origin = "the RTL"

    # Spare flops of a layout stand on their domain's synchronized reset and clear to 0, and are listed here by the
    # domain in their name. A taken spare whose reset the change tied off has no asynchronous reset and is left out.
    spare = re.compile(r"^spare_.*_(core|fab|rx)_flop_\d+$")
    for (path, bit), flop in sorted(flops.items()):
        match_spare = spare.match(path)
        if match_spare and flop["async"] and bit == 0 and not any(r["path"] == path for r in registers):
            domain = match_spare.group(1)
            registers.append({"path": path, "msb": None, "lsb": None, "width": 1, "reset": domain,
                              "clears": [domain], "value": "1'b0", "name": path})

    faults = match(registers, flops)
    faults += [f"flop {name} is more than one flop of one register bit" for name in duplicates]
    faults += [f"flop {name} has an asynchronous reset but no register name" for name, active in unnamed if active]
    if arguments.pins:
        faults += match_pins(pins, cells)

    # Bits without a flop read as unknown, so the simulation fails on them as well as on the count of faults.
    references = []
    for register in registers:
        if arguments.netlist:
            parts = []
            for bit in bits_of(register):
                flop = flops.get((register["path"], bit))
                parts.append(flop["reference"] if flop else "1'bx")
            references.append("{" + ", ".join(parts) + "}" if len(parts) > 1 else parts[0])
        else:
            references.append(rtl_reference(register, flops) or f"{register['width']}'bx")
    for pin in pins:
        cell = cells.get(pin["instance"])
        if cell is None or pin["pin"] not in cell["pins"]:
            references.append("1'bx")
        elif arguments.netlist:
            references.append(f"reset_xcheck_tb.dut.\\{pin['instance']} .{pin['pin']}")
        else:
            references.append(f"reset_xcheck_tb.dut.{pin['path']}")

    list_paths = os.path.relpath(arguments.list)
    if arguments.pins:
        list_paths += f", {os.path.relpath(arguments.pins)}"
    write_module(arguments.out, registers + pins, references, faults, origin, list_paths, len(pins))

    by_reset = collections.Counter()
    for register in registers:
        by_reset[register["reset"]] += register["width"]
    flop_count = len({flop["id"] for flop in flops.values() if flop["async"]})
    print(f"reset_xcheck: {len(registers)} registers, "
          + ", ".join(f"{by_reset[reset]} bits on {reset}" for reset in RESETS)
          + f", {by_reset['-']} without a reset of their own; {flop_count} flops with an asynchronous reset in "
          + origin + f"; {len(pins)} clock gate enables and macro clock pins")
    for fault in faults:
        print(f"reset_xcheck: list: {fault}")


if __name__ == "__main__":
    main()
