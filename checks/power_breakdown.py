import math
import re
from collections import Counter, defaultdict

GROUPS = ("Clock", "Sequential", "Combinational")
BRANCHES = {"u_clock_control.u_gate_free.u_cell": "free", "u_clock_control.u_gate_core.u_cell": "core",
            "u_clock_control.u_gate_half.u_cell": "half", "u_clock_control.u_gate_qtr.u_cell": "qtr"}
COLUMNS = ("free", "core", "half", "qtr", "shared")
ROOT_MUX = "u_clock_control.u_root_mux."
PARTS = ("root mux and gates", "trunks and taps", "balance chains", "leaf trims", "tree builder buffers",
         "tree builder dummy loads", "other clock cells")
REGISTER_PINS = "register clock pins"
RUN_LABELS = {"idle": "idle", "drained": "drained idle", "workload": "full load"}


class ReportError(Exception):
    pass


# SESSION SECTIONS
def value(word, what):
    try:
        number = float(word)
    except ValueError:
        raise ReportError(f"{what} is {word}")
    if math.isnan(number) or math.isinf(number):
        raise ReportError(f"{what} is {word}")
    return number


def read_instances(text, groups):
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 7 or words[2] not in groups:
            raise ReportError(f"unparsed instance power line: {line.strip()}")
        name, master, group = words[:3]
        rows[name] = (master, group, [value(word, f"the power of {name}") for word in words[3:]])
    if not rows:
        raise ReportError("no instance power lines")

    # The cells must add up to report_power's groups, or the grouping here is not the tool's
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        total = sum(power[3] for _, kind, power in rows.values() if kind == group)
        if abs(total - groups[group][3]) > 1e-4 * groups["Total"][3] + 1e-12:
            raise ReportError(f"the {group} cells add up to {total:.6e} W, report_power gives "
                              f"{groups[group][3]:.6e} W")
    return rows


def read_clock_pins(text, rows):
    power = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in rows:
            raise ReportError(f"unparsed clock pin power line: {line.strip()}")
        power[words[0]] = value(words[1], f"the clock pin power of {words[0]}")
        if power[words[0]] < -1e-12:
            raise ReportError(f"{words[0]} has a negative clock pin power")
    if not power:
        raise ReportError("no register clock pin lines")
    return power


# NETLIST
def liberty_pins(paths):
    pins = {}
    for path in paths:
        cell = None
        port = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pins[cell] = {}
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                port = match.group(2)
                pins[cell].setdefault(port, {"output": False, "clock": False})
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and port:
                pins[cell][port]["output"] = match.group(1) in ("output", "inout")
            match = re.match(r'\s*clock\s*:\s*"?true"?', line)
            if match and cell and port:
                pins[cell][port]["clock"] = True
    return pins


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist, liberty):
        pins = liberty_pins(liberty)
        text = open(netlist).read()
        self.masters = {}
        self.connections = defaultdict(dict)        # instance, pin, nets
        self.driver = {}                             # net, (instance, pin)
        self.loads = defaultdict(list)               # net, [(instance, pin)], instance None for a port
        self.clock_pins = {}                         # instance, clock input pin

        for direction, rest in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
            words = rest.split()
            name = bare(words[-1])
            nets = [name]
            if len(words) == 2:
                high, low = (int(bound) for bound in words[0].strip("[]").split(":"))
                nets = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for net in nets:
                if direction == "input":
                    self.driver[net] = (None, net)
                else:
                    self.loads[net].append((None, net))
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", text, re.M):
            self.loads[bare(source)].append((None, bare(target)))

        statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for master, name, body in statement.findall(text):
            name = bare(name)
            if master not in pins and not body.strip():
                self.masters[name] = master
                continue
            if master not in pins:
                raise ReportError(f"{netlist}: {name} is a {master}, which no Liberty file describes")
            self.masters[name] = master
            for pin, nets in connection.findall(body):
                if pin not in pins[master]:
                    raise ReportError(f"{netlist}: {master} has no pin {pin}")
                nets = [bare(net) for net in nets.strip("{}").split(",") if net.strip()]
                nets = [net for net in nets if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)]
                self.connections[name][pin] = nets
                for net in nets:
                    if pins[master][pin]["output"]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                if pins[master][pin]["clock"] and not pins[master][pin]["output"] and nets:
                    self.clock_pins[name] = nets[0]
        if not self.masters:
            raise ReportError(f"{netlist} holds no cells")
        self.outputs = {name: [net for pin, nets in pins_of.items() if pins[self.masters[name]][pin]["output"]
                               for net in nets] for name, pins_of in self.connections.items()}

    def fanout(self, name):
        return [load for net in self.outputs.get(name, []) for load in self.loads.get(net, [])]


# ATTRIBUTION
SYNTHESIZED = re.compile(r"_\d+_(_\d+)?")


# The unit of a named cell, the name prefix of a tree or repair cell, or None for a synthesized gate
def row_of(name):
    if SYNTHESIZED.fullmatch(name):
        return None
    if name.startswith("u_"):
        return name.split(".")[0]
    if "$" in name or "." in name or "[" in name:
        return "top level"
    return re.match(r"\D*", name).group(0) + "*"


# A synthesized gate goes to the unit that takes most of its loads. Loads on other synthesized gates or on repair
# buffers count for the unit that those go to in turn, and loads without outputs (antenna diodes, dummy clock loads)
# do not count.
def owners(design, rows):
    owner = {}
    for name in rows:
        row = row_of(name)
        if row is not None and (row.startswith("u_") or row == "top level"):
            owner[name] = row
    passing = {name for name in rows if name not in owner}
    for name in sorted(passing):
        if name in owner:
            continue
        stack = [(name, False)]
        active = set()
        while stack:
            cell, expanded = stack.pop()
            if cell in owner:
                continue
            loads = [load for load, _ in design.fanout(cell)]
            if not expanded:
                active.add(cell)
                stack.append((cell, True))
                stack.extend((load, False) for load in loads
                             if load in passing and load not in owner and load not in active)
                continue
            active.discard(cell)
            votes = Counter()
            for load in loads:
                if load is None:
                    votes["ports"] += 1
                elif owner.get(load, "unattributed") != "unattributed":
                    votes[owner[load]] += 1
            owner[cell] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "unattributed"
    return owner


def unit_of(name, owner):
    row = row_of(name)
    if row is None:
        return owner.get(name, "unattributed")
    return row


# CLOCK TREE
def tree_part(name):
    if name.startswith(ROOT_MUX) or name in BRANCHES:
        return PARTS[0]
    if re.match(r"clk_(free|gated|half|qtr)_(trunk_\d+|root_\d+|tap)", name):
        return PARTS[1]
    if name.startswith("clock_balance_"):
        return PARTS[2]
    if name.startswith(("clock_trim", "clock_retrim")):
        return PARTS[3]
    if name.startswith("clkbuf_"):
        return PARTS[4]
    if name.startswith("clkload"):
        return PARTS[5]
    return PARTS[6]


# Each gate's branch runs down through the clock cells from its output, and its balance chain up from its clock
# input to the root mux.
def branches(design, rows):
    clock = {name for name, (_, group, _) in rows.items() if group == "Clock"}
    branch = {}
    for gate, label in BRANCHES.items():
        if gate not in design.masters:
            raise ReportError(f"the netlist has no {gate}")
        branch[gate] = label
        stack = [gate]
        while stack:
            cell = stack.pop()
            for load, _ in design.fanout(cell):
                if load in clock and load not in branch:
                    branch[load] = label
                    stack.append(load)
        net = design.clock_pins.get(gate)
        while net in design.driver:
            cell = design.driver[net][0]
            if cell is None or cell not in clock or cell.startswith(ROOT_MUX) or cell in branch:
                break
            branch[cell] = label
            net = (design.connections[cell].get("A") or [None])[0]
    return branch


def register_branch(design, name, branch):
    net = design.clock_pins.get(name)
    driver = design.driver.get(net, (None, None))[0]
    return branch.get(driver, "shared")


# TABLES
def tables(design, power):
    runs = list(power)
    rows = power[runs[0]]["instances"]
    for run in runs[1:]:
        if set(power[run]["instances"]) != set(rows):
            raise ReportError(f"the {run} session lists other cells than the {runs[0]} session")
    missing = [name for name in rows if name not in design.masters]
    if missing:
        raise ReportError(f"{len(missing)} cells of the database are not in the netlist, {missing[0]} first")
    owner = owners(design, rows)
    branch = branches(design, rows)

    def table():
        return defaultdict(lambda: defaultdict(lambda: defaultdict(float)))

    units = table()                               # unit, run, group
    buffered = table()                            # unit, run, "total" with the buffers that serve it
    parts = table()                               # part, run, branch
    counts = Counter()
    part_counts = defaultdict(Counter)
    for name, (_, group, _) in rows.items():
        if group == "Macro":
            continue
        unit = unit_of(name, owner)
        counts[unit] += 1
        served = unit
        if not (unit.startswith("u_") or unit == "top level") and group != "Clock":
            served = owner.get(name, unit)
        for run in runs:
            milliwatts = power[run]["instances"][name][2][3] * 1e3
            units[unit][run][group] += milliwatts
            buffered[served][run]["total"] += milliwatts
        if group == "Clock":
            part = tree_part(name)
            column = branch.get(name, "shared")
            part_counts[part][column] += 1
            for run in runs:
                parts[part][run][column] += power[run]["instances"][name][2][3] * 1e3
    for name in power[runs[0]]["clock_pins"]:
        if rows[name][1] != "Sequential":
            raise ReportError(f"{name} has a register clock pin but is not in the Sequential group")
        column = register_branch(design, name, branch)
        part_counts[REGISTER_PINS][column] += 1
        for run in runs:
            parts[REGISTER_PINS][run][column] += power[run]["clock_pins"].get(name, 0.0) * 1e3
    for run in runs:
        total = sum(units[unit][run][group] for unit in units for group in GROUPS)
        if abs(total - power[run]["cells"]) > 1e-3 * power[run]["cells"]:
            raise ReportError(f"the {run} breakdown adds up to {total:.3f} mW, not {power[run]['cells']:.3f} mW")
        clock = sum(parts[part][run][column] for part in PARTS for column in COLUMNS)
        if abs(clock - power[run]["clock"]) > 1e-3 * power[run]["cells"]:
            raise ReportError(f"the {run} clock parts add up to {clock:.3f} mW, not {power[run]['clock']:.3f} mW")
    return {"runs": runs, "units": units, "buffered": buffered, "counts": counts, "parts": parts,
            "part_counts": part_counts, "cells": {run: power[run]["cells"] for run in runs},
            "clock": {run: power[run]["clock"] for run in runs}}


def unit_total(tables, unit, run):
    return sum(tables["units"][unit][run][group] for group in GROUPS)


def unit_order(tables):
    named = sorted((unit for unit in tables["units"] if unit.startswith("u_") or unit == "top level"),
                   key=lambda unit: (-unit_total(tables, unit, "idle"), -unit_total(tables, unit, "workload")))
    others = sorted((unit for unit in tables["units"] if unit not in named),
                    key=lambda unit: (-unit_total(tables, unit, "idle"), -unit_total(tables, unit, "workload")))
    return named, others


def full_report(tables, arguments, runs):
    present = tables["runs"]
    lines = [f"Standard-cell power at tt of {arguments.db}", f"netlist {arguments.netlist}",
             f"parasitics {arguments.spef}", ""]
    for run, test, window, _ in runs:
        lines.append(f"{RUN_LABELS[run]:13} test={test}, cycles {window[0]} to {window[1]}, standard cells "
                     f"{tables['cells'][run]:.3f} mW, of which the Clock group {tables['clock'][run]:.3f} mW")

    # units against runs
    named, others = unit_order(tables)
    header = f"{'unit or cell prefix':30} {'cells':>6}" + "".join(f" {RUN_LABELS[run]:>13}" for run in present) + \
        f" {'idle / full':>11}"
    lines += ["", "Power by unit (mW). Synthesized gates count for the unit that takes most of their loads, and",
              "tree, repair and port cells are listed by name prefix. Cells without power (taps) are left out.", "",
              header, "-" * len(header)]
    for unit in named + others:
        figures = [unit_total(tables, unit, run) for run in present]
        if not any(figures):
            continue
        share = f"{100 * figures[0] / figures[-1]:10.1f}%" if figures[-1] > 1e-6 else f"{'':>11}"
        lines.append(f"{unit:30} {tables['counts'][unit]:6d}" + "".join(f" {figure:13.3f}" for figure in figures) +
                     f" {share}")
    counted = sum(count for unit, count in tables["counts"].items()
                  if any(unit_total(tables, unit, run) for run in present))
    lines += ["-" * len(header), f"{'all standard cells':30} {counted:6d}" +
              "".join(f" {tables['cells'][run]:13.3f}" for run in present)]

    # units against groups
    lines += ["", "Power by unit and group (mW). The last column adds the repair and port buffers whose loads",
              "lie mostly in the unit."]
    for run in present:
        header = f"{RUN_LABELS[run]:30} {'clock':>9} {'sequential':>11} {'combinational':>14} {'total':>9} " \
                 f"{'with buffers':>13}"
        lines += ["", header, "-" * len(header)]
        for unit in named:
            figures = tables["units"][unit][run]
            lines.append(f"{unit:30} {figures['Clock']:9.3f} {figures['Sequential']:11.3f} "
                         f"{figures['Combinational']:14.3f} {unit_total(tables, unit, run):9.3f} "
                         f"{tables['buffered'][unit][run]['total']:13.3f}")
        rest = {group: sum(tables["units"][unit][run][group] for unit in others) for group in GROUPS}
        left = sum(tables["buffered"][unit][run]["total"] for unit in tables["buffered"] if unit not in named)
        lines.append(f"{'tree, repair and port cells':30} {rest['Clock']:9.3f} {rest['Sequential']:11.3f} "
                     f"{rest['Combinational']:14.3f} {sum(rest.values()):9.3f} {left:13.3f}")

    # clock tree
    lines += ["", "Clock power by part of the tree and branch (mW, cells in parentheses). The parts above the",
              "register clock pins make up report_power's Clock group, each cell with the switching power of the",
              "net that it drives, so a leaf net's wire and sink pins count for its driver. The register clock pins",
              "are the internal power of the registers' clock pins, which report_power counts as Sequential."]
    for run in present:
        header = f"{RUN_LABELS[run]:25}" + "".join(f" {column:>15}" for column in COLUMNS) + f" {'total':>8}"
        lines += ["", header, "-" * len(header)]
        for part in PARTS + (REGISTER_PINS,):
            figures = tables["parts"][part][run]
            lines.append(f"{part:25}" + "".join(
                f" {figures[column]:7.3f} ({tables['part_counts'][part][column]:5d})" for column in COLUMNS) +
                f" {sum(figures.values()):8.3f}")
        clock = sum(sum(tables["parts"][part][run].values()) for part in PARTS)
        pins = sum(tables["parts"][REGISTER_PINS][run].values())
        lines += ["-" * len(header), f"{'Clock group':25} {clock:8.3f}", f"{'and clock pins':25} {clock + pins:8.3f}"]
    return "\n".join(lines) + "\n"


def short_table(tables):
    present = tables["runs"]
    named, others = unit_order(tables)
    load = tables["cells"]["workload"]
    shown = [unit for unit in others
             if max(unit_total(tables, unit, run) for run in present) >= 0.01 * load]
    lines = [f"{'unit or cell prefix (mW)':28}" + "".join(f" {RUN_LABELS[run]:>13}" for run in present)]
    for unit in named + shown:
        lines.append(f"{unit:28}" + "".join(f" {unit_total(tables, unit, run):13.3f}" for run in present))
    rest = [sum(unit_total(tables, unit, run) for unit in others if unit not in shown) for run in present]
    lines.append(f"{'other tree and repair cells':28}" + "".join(f" {figure:13.3f}" for figure in rest))
    lines.append(f"{'standard cells':28}" + "".join(f" {tables['cells'][run]:13.3f}" for run in present))
    lines += ["", f"{'clock (mW)':25}" + "".join(f" {column:>7}" for column in COLUMNS) +
              "".join(f" {RUN_LABELS[run]:>13}" for run in present)]
    for part in PARTS + (REGISTER_PINS,):
        figures = tables["parts"][part]
        lines.append(f"{part:25}" + "".join(f" {figures['idle'][column]:7.3f}" for column in COLUMNS) +
                     "".join(f" {sum(figures[run].values()):13.3f}" for run in present))
    lines.append("(branch columns for the idle run)")
    return "\n".join(f"idle_power: {line}" if line else "idle_power:" for line in lines)
