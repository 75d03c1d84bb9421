import re
import sys

PORT_DELAYS = ("set_input_delay", "set_output_delay")


def fail(message):
    print(f"sdc: {message}", file=sys.stderr)
    sys.exit(1)


def commands(text):
    """The commands of an SDC, each with its continuation lines joined, comments and blank lines dropped."""
    result = []
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        result.append(re.sub(r"\s+", " ", (pending + line).strip()))
        pending = ""
    if pending:
        fail("the last command ends in a continuation")
    return result


def clocks(lines):
    """Clock names and their source ports from create_clock, and the generated clocks."""
    created = {}
    generated = []
    for line in lines:
        name = re.search(r"-name (\S+)", line)
        if line.startswith("create_clock"):
            created[name.group(1)] = re.findall(r"\[get_ports \{(\S+)\}\]", line)
        elif line.startswith("create_generated_clock"):
            generated.append(name.group(1))
    return created, generated


def ports(line):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", line)


def port_clocks(lines):
    """Each port with a delay, its direction and the clock that the delay counts from."""
    found = {}
    for line in lines:
        if line.split()[0] in PORT_DELAYS:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if not clock:
                fail(f"no clock in: {line}")
            direction = "input" if line.startswith("set_input_delay") else "output"
            for port in ports(line):
                found.setdefault(port, (direction, set()))[1].add(clock.group(1))
    return found


# VIEWS
# The written constraints stand alone: library names lose the corner, and the clock ports lose their driving cell,
# which write_timing_model would count into every arc.
def views(text, source, database):
    lines = commands(text)
    created, generated = clocks(lines)
    clock_ports = {port for names in created.values() for port in names}
    out = [f"# Written by make views from {source} on {database}, clock port drivers left out"]
    for line in lines:
        if re.match(r"source\b", line) or "at_mean_arrival" in line:
            fail(f"unresolved command: {line}")
        if line.startswith("set_driving_cell") and set(ports(line)) & clock_ports:
            continue
        line = re.sub(r"\[get_lib_cells \{\S+/(\S+)\}\]", r"[get_lib_cells {*/\1}]", line)
        # Each corner's library gave its own copy of a library cell's derate.
        if line not in out:
            out.append(line)
    return "\n".join(out) + "\n"


# REFERENCE PINS
# Each corner's SDC is resolved in a session of its own. A budget's reference register becomes, for each clock, the
# register clock pin whose larger offset from the clock's mean arrival over the corners is least, the rule of
# at_mean_arrival with every corner loaded, and the corners' SDCs must then be the same.
REFERENCE = re.compile(r"(-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{)([^}]+)(\}\])")


def pick(pairs):
    offsets = []
    for _, offsets_file in pairs:
        table = {}
        for line in open(offsets_file):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{offsets_file}: cannot read: {line.strip()}")
            table.setdefault(fields[0], {})[fields[1]] = float(fields[2])
        if not table:
            fail(f"{offsets_file} lists no clock")
        offsets.append(table)
    clocks = set(offsets[0])
    if any(set(table) != clocks for table in offsets):
        fail("the corners list different clocks")
    chosen = {}
    for clock in sorted(clocks):
        pins = set.intersection(*(set(table[clock]) for table in offsets))
        if not pins:
            fail(f"{clock}: no register clock pin is reached rising at every corner")
        worst = {pin: max(abs(table[clock][pin]) for table in offsets) for pin in pins}
        chosen[clock] = min(sorted(pins), key=lambda pin: worst[pin])
        figures = ", ".join(f"{table[clock][chosen[clock]] * 1e12:+.1f} ps" for table in offsets)
        print(f"sdc: {clock} reference {chosen[clock]}, {figures} from the mean at "
              f"{', '.join(sdc for sdc, _ in pairs)}", file=sys.stderr)
    texts = []
    for sdc, _ in pairs:
        text = open(sdc).read()
        seen = set()

        def replace(match):
            if match.group(2) not in chosen:
                fail(f"{sdc}: {match.group(2)} has a reference pin but no offsets")
            seen.add(match.group(2))
            return match.group(1) + chosen[match.group(2)] + match.group(4)

        text = REFERENCE.sub(replace, text)
        if seen != clocks:
            fail(f"{sdc}: reference pins for {sorted(seen)}, offsets for {sorted(clocks)}")
        texts.append(text)
    # The library names differ by corner; views() makes them corner-free. A library cell's derates may differ by
    # corner too (the SRAM's); the others must agree.
    plain = [re.sub(r"\[get_lib_cells \{\S+/(\S+)\}\]", r"[get_lib_cells {*/\1}]", text) for text in texts]
    split = [cell_derates(text) for text in plain]
    for (sdc, _), (rest, _) in zip(pairs[1:], split[1:]):
        if rest != split[0][0]:
            diff = [line for line in rest if line not in set(split[0][0])]
            fail(f"{sdc} differs from {pairs[0][0]} in more than its reference pins, first: {diff[:1]}")
    return merge_derates(texts[0], [derates for _, derates in split])


# LIBRARY CELL DERATES
# A library cell's derate as write_sdc gives it, one line for each kind and side.
CELL_DERATE = re.compile(r"set_timing_derate((?: -[a-z_]+)+) ([0-9.]+) (\[get_lib_cells \{[^}]+\}\])$")


def cell_derates(text):
    """The text's lines without its library cell derates, and those derates by their flags and cell."""
    rest, derates = [], {}
    for line in text.splitlines():
        match = CELL_DERATE.match(line)
        if not match:
            rest.append(line)
            continue
        flags = match.group(1).split()
        if ("-early" in flags) == ("-late" in flags):
            fail(f"a derate with neither or both of -early and -late: {line}")
        derates[(" ".join(flags), match.group(3))] = float(match.group(2))
    return rest, derates


def merge_derates(text, corners):
    """The text with its library cell derates replaced by the envelope of the corners': the least early and the
    greatest late factor, as the block's constraints give them with every corner loaded."""
    keys = set(corners[0])
    if any(set(derates) != keys for derates in corners):
        fail("the corners derate different library cells or kinds")
    out = []
    for line in text.splitlines():
        match = CELL_DERATE.match(line)
        if match:
            plain = re.sub(r"\[get_lib_cells \{\S+/(\S+)\}\]", r"[get_lib_cells {*/\1}]", match.group(3))
            key = (" ".join(match.group(1).split()), plain)
            pick_factor = min if "-early" in key[0].split() else max
            line = f"set_timing_derate{match.group(1)} {pick_factor(d[key] for d in corners):.4f} {match.group(3)}"
        out.append(line)
    return "\n".join(out) + ("\n" if text.endswith("\n") else "")


# TIMING MODEL
# write_timing_model makes arcs only to clocks that enter at a port, so the divided clocks are left out. clk_core
# then reaches their registers through the divider gates, with the same latency, and each arc counts from the
# clk_core edge that the divided clock's edge coincides with. Port delays and loads are set aside by the tool anyway.
# The data inputs lose their driving cell too: its delay would enter every arc, which the top then counts again
# behind its own driver (at ss about 0.1 ns more setup and 0.15 ns less hold).
def model(text):
    lines = commands(text)
    created, generated = clocks(lines)
    out = []
    for line in lines:
        command = line.split()[0]
        if command in PORT_DELAYS or command in ("set_load", "create_generated_clock", "set_driving_cell"):
            continue
        if command == "set_propagated_clock":
            line = "set_propagated_clock [get_clocks {%s}]" % " ".join(created)
        elif command in ("set_clock_uncertainty", "set_clock_latency", "set_clock_transition") \
                and line.split()[-1] in generated:
            continue
        elif any(re.search(rf"\b{name}\b", line) for name in generated):
            fail(f"cannot leave out the divided clocks from: {line}")
        out.append(line)
    return "\n".join(out) + "\n"


# FLAT REFERENCE
# Timing of the flat block as the model sees it: no derates, no uncertainty, no driving cells, and a delay of 0 at
# every port against the clock of its budget.
def flat(text):
    lines = commands(text)
    out = []
    for line in lines:
        command = line.split()[0]
        if command in PORT_DELAYS or command in ("set_timing_derate", "set_clock_uncertainty", "set_driving_cell"):
            continue
        out.append(line)
    for port, (direction, names) in sorted(port_clocks(lines).items()):
        for name in sorted(names):
            out.append(f"set_{direction}_delay 0 -clock [get_clocks {{{name}}}] -add_delay [get_ports {{{port}}}]")
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    if sys.argv[1] == "pick":
        arguments = sys.argv[2:]
        if len(arguments) < 4 or arguments[-2] != "--out" or len(arguments) % 2:
            fail("usage: sdc.py pick SDC OFFSETS [SDC OFFSETS ...] --out FILE")
        files = arguments[:-2]
        text = pick(list(zip(files[0::2], files[1::2])))
        with open(arguments[-1], "w") as out:
            out.write(text)
        sys.exit(0)
    kind, source = sys.argv[1:3]
    text = open(source).read()
    if kind == "views":
        sys.stdout.write(views(text, sys.argv[3], sys.argv[4]))
    elif kind == "model":
        sys.stdout.write(model(text))
    elif kind == "flat":
        sys.stdout.write(flat(text))
    else:
        fail(f"unknown kind {kind}")
