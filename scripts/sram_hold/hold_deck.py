#!/usr/bin/env python3
"""Write an ngspice deck of back-to-back reads on port 1 of the kit's SRAM transistor netlist."""

import argparse
import os

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
NETLIST = f"{PDK}/libs.ref/sky130_sram_macros/spice/{MACRO}.spice"
MODELS = f"{PDK}/libs.tech/combined/sky130.lib.spice"

CORNERS = {
    "ff": (1.95, -40),
    "tt": (1.80, 25),
    "ss": (1.60, 100),
}

BITS = 32
ROWS = 128
COLUMN_MUX = 4
PERIOD = 13.333
FIRST_EDGE = 2.0  # ns, 50 % point of the first rising clk1 edge
BITCELL = "xsram.xbank0.xbitcell_array.xbitcell_array.xbit_r{row}_c{column}"


def pin(name, index):
    return f"{name}[{index}]"


def macro_ports():
    ports = [pin("din0", b) for b in reversed(range(BITS))]
    ports += [pin("addr0", a) for a in reversed(range(9))]
    ports += [pin("addr1", a) for a in reversed(range(9))]
    ports += ["csb0", "csb1", "web0", "clk0", "clk1"]
    ports += [pin("wmask0", m) for m in reversed(range(4))]
    ports += [pin("dout0", b) for b in reversed(range(BITS))]
    ports += [pin("dout1", b) for b in reversed(range(BITS))]
    return ports + ["vccd1", "vssd1"]


def check_ports():
    with open(NETLIST) as netlist:
        for line in netlist:
            if line.upper().startswith(f".SUBCKT {MACRO.upper()} "):
                header = line.split()[2:]
                for follow in netlist:
                    if not follow.startswith("+"):
                        break
                    header += follow[1:].split()
                if header != macro_ports():
                    raise SystemExit(f"{NETLIST}: port order of {MACRO} differs from the deck's")
                return
    raise SystemExit(f"{NETLIST}: no subcircuit {MACRO}")


def reduced_netlist(path, rows):
    kept = removed = 0
    with open(NETLIST) as netlist, open(path, "w") as output:
        inside = False
        for line in netlist:
            words = line.split()
            if words[:2] in ([".SUBCKT", "bitcell_array"], [".subckt", "bitcell_array"]):
                inside = True
            elif inside and words and words[0].upper() == ".ENDS":
                inside = False
            elif inside and line.startswith("Xbit_r"):
                row = int(words[0][len("Xbit_r"):].split("_")[0])
                if row not in rows:
                    removed += 1
                    continue
                kept += 1
            output.write(line)
    if kept != len(rows) * BITS * COLUMN_MUX:
        raise SystemExit(f"{NETLIST}: kept {kept} bitcells, expected {len(rows) * BITS * COLUMN_MUX}")
    return removed


def node(name):
    return name.replace("[", "_").replace("]", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deck")
    parser.add_argument("--corner", choices=CORNERS, default="ff")
    parser.add_argument("--load", type=float, default=0.0017, help="dout1 load, pF")
    parser.add_argument("--slew", type=float, default=0.03, help="input ramp, 0 to 100 %%, ns")
    parser.add_argument("--first", type=lambda text: int(text, 0), default=0x5A5AA5A5)
    parser.add_argument("--second", type=lambda text: int(text, 0), default=0xA5A5A5A5)
    parser.add_argument("--first-address", type=lambda text: int(text, 0), default=0x000)
    parser.add_argument("--second-address", type=lambda text: int(text, 0), default=0x1FF)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--step", type=float, default=0.005, help="maximum time step, ns")
    parser.add_argument("--full", action="store_true", help="keep every row of the array")
    parser.add_argument("--period", type=float, default=PERIOD, help="clk1 period, ns")
    parser.add_argument("--uic", action="store_true",
                        help="start the transient from the initial conditions, without an operating point")
    parser.add_argument("--waves", help="wrdata file for dout1 and the port 1 control nets")
    args = parser.parse_args()

    check_ports()
    vdd, temperature = CORNERS[args.corner]
    slew = args.slew
    period = args.period
    edges = [FIRST_EDGE + k * period for k in range(3)]
    stop = edges[-1] + period / 2 + 3.0
    words = [args.first, args.second, args.first]
    addresses = [args.first_address, args.second_address, args.first_address]

    deck = [f"* {MACRO} port 1 read hold, {args.corner}, {vdd} V, {temperature} C, "
            f"load {args.load} pF, ramp {slew} ns"]
    rows = range(ROWS) if args.full else sorted({address >> 2 for address in addresses})
    netlist = NETLIST
    if not args.full:
        netlist = os.path.splitext(args.deck)[0] + "_macro.spice"
        removed = reduced_netlist(netlist, rows)
        deck.append(f"* bitcell array reduced to rows {' '.join(map(str, rows))}, {removed} bitcells removed")
    deck += [f".lib {MODELS} {args.corner}", f".include {netlist}", f".temp {temperature}", ""]

    # SUPPLIES AND MACRO
    deck += [f"vdd vccd1 0 {vdd}", "vss vssd1 0 0"]
    deck += ["xsram " + " ".join(node(port) for port in macro_ports()) + f" {MACRO}", ""]

    # PORT 0 IDLE
    for port in macro_ports():
        if port.startswith(("din0", "addr0", "wmask0")) or port == "clk0":
            deck.append(f"v{node(port)} {node(port)} 0 0")
        elif port in ("csb0", "web0"):
            deck.append(f"v{port} {port} 0 {vdd}")
    deck.append("")

    # PORT 1 CLOCK AND SELECT
    # The ramp is linear from 0 to vdd, so the 50 % point sits half a ramp after the start.
    deck.append(f"vclk1 clk1 0 pulse(0 {vdd} {FIRST_EDGE - slew / 2:.4f}n {slew}n {slew}n "
                f"{period / 2 - slew:.4f}n {period}n)")
    deck.append("vcsb1 csb1 0 0")

    # Each address is applied 3 ns before its edge, well inside the low phase.
    for bit in range(9):
        points = [(0.0, (addresses[0] >> bit) & 1)]
        for edge, previous, address in zip(edges[1:], addresses, addresses[1:]):
            start = edge - 3.0
            points += [(start, (previous >> bit) & 1), (start + slew, (address >> bit) & 1)]
        wave = " ".join(f"{time:.4f}n {vdd * level}" for time, level in points)
        deck.append(f"vaddr1_{bit} addr1_{bit} 0 pwl({wave})")
    deck.append("")

    # OUTPUT LOADS
    for bit in range(BITS):
        deck.append(f"cload{bit} dout1_{bit} 0 {args.load}p")
        deck.append(f"cport0_{bit} dout0_{bit} 0 {args.load}p")
    deck.append("")

    # ARRAY CONTENTS
    # Every bitcell gets an initial condition, because a cell left to the operating point
    # settles at its metastable point and resolves at random during the transient.
    stored = {}
    for word, address in zip(words[:2], addresses[:2]):
        row, select = address >> 2, address & 3
        for bit in range(BITS):
            stored[(row, bit * COLUMN_MUX + select)] = (word >> bit) & 1
    for row in rows:
        for column in range(BITS * COLUMN_MUX):
            cell = BITCELL.format(row=row, column=column)
            level = stored.get((row, column), 0)
            deck.append(f".ic v({cell}.q)={vdd * level} v({cell}.q_bar)={vdd * (1 - level)}")
    deck.append("")

    # MEASUREMENTS
    # The departure of a bit is its first move of 10 % of vdd away from the level of the word
    # read at the previous edge. It is searched from the edge's 50 % point up to the next
    # falling edge, so a bit whose data does not change may have no departure at all.
    low, high, half = 0.1 * vdd, 0.9 * vdd, 0.5 * vdd
    for read in (1, 2):
        edge = edges[read]
        fall = edge + period / 2
        for bit in range(BITS):
            old, new = (words[read - 1] >> bit) & 1, (words[read] >> bit) & 1
            out = f"v(dout1_{bit})"
            leave = f"val={high} fall=1" if old else f"val={low} rise=1"
            deck.append(f".meas tran depart_{read}_{bit} trig v(clk1) val={half} rise={read + 1} "
                        f"targ {out} {leave} td={edge:.4f}n")
            extreme = "min" if old else "max"
            deck.append(f".meas tran {extreme}_{read}_{bit} {extreme} {out} "
                        f"from={edge:.4f}n to={fall:.4f}n")
            arrive = f"val={high} rise=1" if new else f"val={low} fall=1"
            settle = f"{'min' if new else 'max'} {out} from={fall + 1.5:.4f}n to={fall + 2.5:.4f}n"
            deck.append(f".meas tran settle_{read}_{bit} {settle}")
            if old != new:
                deck.append(f".meas tran valid_{read}_{bit} trig v(clk1) val={half} fall={read + 1} "
                            f"targ {out} {arrive} td={fall - 1.0:.4f}n")
    deck.append("")

    # RUN
    deck.append(".control")
    deck.append(f"set num_threads={args.threads}")
    deck.append(f"tran {args.step}n {stop:.4f}n 0 {args.step}n" + (" uic" if args.uic else ""))
    if args.waves:
        nets = ["clk1"] + [f"dout1_{bit}" for bit in range(BITS)]
        nets += ["xsram.s_en1", "xsram.p_en_bar1", "xsram.wl_en1", "xsram.clk_buf1"]
        deck.append("set wr_singlescale")
        deck.append("set wr_vecnames")
        deck.append(f"wrdata {args.waves} " + " ".join(f"v({net})" for net in nets))
    deck.append("quit")
    deck.append(".endc")
    deck.append(".end")

    # The sky130 device models are subcircuits, and without these settings ngspice expands
    # them in a time that grows faster than the square of the device count.
    settings = os.path.join(os.path.dirname(os.path.abspath(args.deck)), ".spiceinit")
    with open(settings, "w") as output:
        output.write("set ngbehavior=hsa\nset skywaterpdk\nset ng_nomodcheck\n")

    with open(args.deck, "w") as output:
        output.write("\n".join(deck) + "\n")


if __name__ == "__main__":
    main()
