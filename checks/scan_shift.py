#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM", "dout0", "dout1"}


def fail(message, status=2):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(status)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s (see {log})")


# NETLIST
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    cell_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in cell_pattern.finditer(text):
        pins = {pin: net_name(net) for pin, net in pin_pattern.findall(match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"no cells found in {path}")
    return instances, aliases


# CHAIN TRACE
# Each chain is walked back from its scan_out pin, through buffers and inverters, from Q to SCD, to its scan_in pin.
def trace_chains(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins and "SCE" in pins}

    def through_buffers(net):
        inverted = 0
        for _ in range(64):
            if net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            if driver is None:
                break
            cell = instances[driver[0]][0]
            if BUFFERS.match(cell):
                net = instances[driver[0]][1]["A"]
            elif INVERTERS.match(cell):
                net = instances[driver[0]][1]["A"]
                inverted ^= 1
            else:
                break
        return net, inverted

    chains = []
    on_chain = {}
    problems = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        members = []
        inverted = 0
        broken = None
        while True:
            net, flip = through_buffers(net)
            inverted ^= flip
            if net == f"scan_in[{chain}]":
                break
            driver = drivers.get(net)
            if driver is None:
                broken = f"net {net} has no driver"
                break
            name, pin = driver
            if name not in flops or pin not in ("Q", "Q_N"):
                broken = f"net {net} is driven by {instances[name][0]} {name}"
                break
            if name in on_chain:
                broken = f"{name} is reached twice (chain {on_chain[name]} and {chain})"
                break
            on_chain[name] = chain
            members.append(name)
            if pin == "Q_N":
                inverted ^= 1
            net = instances[name][1]["SCD"]
        members.reverse()
        if broken:
            problems.append(f"chain {chain} is broken after {len(members)} flops from scan_out: {broken}")
            chains.append((0, 0, members))
        else:
            chains.append((len(members), inverted, members))

    # Every chain flop must shift with scan_en
    for name in on_chain:
        net, _ = through_buffers(instances[name][1]["SCE"])
        if net != "scan_en":
            problems.append(f"SCE of {name} comes from {net}, not scan_en")
    off_chain = sorted(flops - set(on_chain))
    for name in off_chain[:3]:
        problems.append(f"scan flop {name} is on no chain")
    if len(off_chain) > 3:
        problems.append(f"{len(off_chain) - 3} more scan flops are on no chain")
    return chains, len(flops), problems


def tie_pin_low(text, instance, pin):
    """The netlist text with one pin of one instance tied to 0, for the fault cases."""
    name = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.index(" " + name + " (")
    end = text.index(");", start)
    cell, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(1'b0)" % pin, text[start:end])
    if count != 1:
        sys.exit(f"found {count} {pin} pins on {instance}")
    return text[:start] + cell + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="OpenROAD database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate, in place of one written from --db")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--write-only", action="store_true", help="write the netlist from --db and stop")
    arguments = parser.parse_args()
    if bool(arguments.db) == bool(arguments.netlist):
        fail("give exactly one of --db and --netlist")

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    # NETLIST FROM THE DATABASE
    if arguments.db:
        if not os.path.isfile(arguments.db):
            fail(f"cannot read {arguments.db}")
        netlist = os.path.join(arguments.out, "netlist.v")
        script = os.path.join(arguments.out, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write(f"read_db {arguments.db}\nwrite_verilog {netlist}\n")
        if os.path.exists(netlist):
            os.remove(netlist)
        log = os.path.join(arguments.out, "write_netlist.log")
        status = run(["openroad", "-no_init", "-threads", "4", "-exit", script], log, 600)
        if status != 0 or not os.path.isfile(netlist):
            fail(f"openroad could not write the netlist (see {log})")
        if arguments.write_only:
            print(f"scan_shift: wrote {netlist}")
            return
    else:
        netlist = arguments.netlist

    instances, aliases = read_netlist(netlist)
    chains, flop_count, problems = trace_chains(instances, aliases)
    lengths = [length for length, _, _ in chains]
    print(f"scan_shift: {netlist}: {flop_count} scan flops, chain lengths {' '.join(map(str, lengths))}")

    # MODELS
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sram = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v")
    for path in (os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), sram):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # Icarus wants the memory declared ahead of the blocks that index it, so a run-time copy moves it up.
    memory = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];\n"
    model = open(sram).read()
    if memory not in model or "  reg  csb0_reg;\n" not in model or "parameter VERBOSE = 1" not in model:
        fail(f"the SRAM model {sram} is not in the expected form")
    model = model.replace(memory, "").replace("  reg  csb0_reg;\n", "  " + memory + "  reg  csb0_reg;\n", 1)
    model = model.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    sram_copy = os.path.join(arguments.out, "sram.v")
    with open(sram_copy, "w") as out:
        out.write(model)

    # SIMULATION
    binary = os.path.join(arguments.out, "sim.vvp")
    log = os.path.join(arguments.out, "compile.log")
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary,
                  os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), sram_copy,
                  netlist, os.path.join(root, "checks/scan_shift.sv")], log, 900)
    if status != 0:
        fail(f"iverilog could not compile the netlist (see {log})")
    compiled = time.time()

    plusargs = []
    for chain, (length, inverted, _) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
    log = os.path.join(arguments.out, "sim.log")
    status = run(["vvp", "-n", binary] + plusargs, log, 900)
    lines = [line.rstrip() for line in open(log) if line.startswith("scan_shift:")]
    for line in lines:
        print(line)
    for problem in problems:
        print(f"scan_shift: {problem}")
    print(f"scan_shift: {compiled - start:.0f} s to write, trace and compile, {time.time() - compiled:.0f} s to simulate")

    if status != 0:
        fail(f"vvp exited with {status} (see {log})")
    if not any(line.startswith("scan_shift: PASS") or line.startswith("scan_shift: FAIL") for line in lines):
        fail(f"no result line in {log}")
    if problems:
        fail(f"{len(problems)} problems in the chain trace", 1)
    if not any(line.startswith("scan_shift: PASS") for line in lines):
        sys.exit(1)
    print(f"scan_shift: PASS, {CHAINS} chains of {' '.join(map(str, lengths))} flops shift their pattern")


if __name__ == "__main__":
    main()
