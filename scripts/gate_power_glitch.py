#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

ESCAPED = re.compile(r"\\(\S+)(?=\s)")
SDF_INSTANCE = re.compile(r"^(\s*\(INSTANCE )(.*)\)\s*$")
SDF_INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$")
VCD_SCALE = {"ps": 1, "ns": 1000, "us": 1000000}


def fail(message):
    print(f"GATE_POWER_GLITCH FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name, taken):
    base = "x_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}_", name)
    if base in taken:
        fail(f"two names map to {base}")
    return base


def unescape_sdf(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_sdf_pin(path):
    """instance and pin of an SDF pin path, at its last '/' that is not escaped"""
    for index in range(len(path) - 1, -1, -1):
        if path[index] == "/" and (index == 0 or path[index - 1] != "\\"):
            return path[:index], path[index + 1:]
    return None, path


# Icarus splits SDF instance paths at every '.' and '/', escaped or not, so the netlist and the SDF are given plain
# names for the simulation, and the toggles are mapped back.
def names(arguments):
    text = read(arguments.netlist)
    mapping = {}
    taken = set()

    def replace(match):
        name = match.group(1)
        if name not in mapping:
            mapping[name] = plain(name, taken)
            taken.add(mapping[name])
        return mapping[name]

    with open(arguments.out_netlist, "w") as out:
        out.write(ESCAPED.sub(replace, text))
    lines = read(arguments.sdf).splitlines()
    changed = 0
    merged = 0
    skipped = 0
    with open(arguments.out_sdf, "w") as out:
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            # Icarus stops reading at a COND expression, so each arc is given one unconditional delay: the SDF's own
            # where it has one, else its first conditional one. The models have no timing checks, which go too.
            if line.strip() == "(ABSOLUTE":
                arcs = {}
                while index < len(lines) and lines[index].strip() != ")":
                    text = lines[index].strip()
                    index += 1
                    conditional = text.startswith("(COND")
                    if conditional:
                        if index >= len(lines):
                            fail(f"{arguments.sdf} ends inside a COND group")
                        text = lines[index].strip()
                        index += 1
                        if not text.endswith("))"):
                            fail(f"{arguments.sdf}:{index}: unparsed COND group")
                        text = text[:-1]
                        merged += 1
                    match = re.fullmatch(r"\(IOPATH (\S+) (\S+) (.*)\)", text)
                    if match:
                        key = (match.group(1), match.group(2))
                        if key not in arcs or (not conditional and arcs[key][0]):
                            arcs[key] = (conditional, text)
                        continue
                    match = SDF_INTERCONNECT.match(text)
                    if not match or conditional:
                        fail(f"{arguments.sdf}:{index}: unparsed delay {text[:80]}")
                    ends = []
                    for path in (match.group(2), match.group(3)):
                        instance, pin = split_sdf_pin(path)
                        if instance is not None:
                            instance = unescape_sdf(instance)
                            instance = mapping.get(instance, instance)
                            path = f"{instance}/{pin}"
                        ends.append(path)
                    arcs[(ends[0], ends[1], len(arcs))] = (False, f"(INTERCONNECT {ends[0]} {ends[1]}{match.group(4)}")
                    changed += 1
                out.write(line + "\n")
                for _, text in arcs.values():
                    out.write(f"    {text}\n")
                continue
            if line.strip().startswith("(TIMINGCHECK"):
                depth = 0
                index -= 1
                while index < len(lines):
                    depth += lines[index].count("(") - lines[index].count(")")
                    index += 1
                    if depth <= 0:
                        break
                if depth:
                    fail(f"{arguments.sdf} ends inside a TIMINGCHECK group")
                skipped += 1
                continue
            match = SDF_INSTANCE.match(line)
            if match and match.group(2):
                name = unescape_sdf(match.group(2))
                if name in mapping:
                    line = f"{match.group(1)}{mapping[name]})"
                    changed += 1
                elif not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                    fail(f"SDF instance {name} is not in the netlist")
            out.write(line + "\n")
    with open(arguments.out_map, "w") as out:
        json.dump({value: key for key, value in mapping.items()}, out)
    print(f"GATE_POWER_GLITCH names {len(mapping)} escaped names made plain, {changed} SDF names rewritten, "
          f"{merged} conditional delays merged, {skipped} timing check groups left out")


def read_vcd(path, scope):
    """{net bit: (toggles, high_ps)} of the variables directly in scope, over the time the file covers, and the
    number of changes to or from x or z"""
    bits = {}
    stack = []
    scale = None
    known = {}
    since = {}
    toggles = {}
    high = {}
    unknown = 0
    time = None
    first = None

    def change(code, value):
        nonlocal unknown
        for index, (name, bit) in enumerate(bits[code]):
            new = value[index]
            key = (code, index)
            old = known.get(key)
            if new not in "01":
                if old is not None and time > first:
                    unknown += 1
                if old == "1":
                    high[key] = high.get(key, 0) + time - since[key]
                known.pop(key, None)
                continue
            if old == new:
                continue
            if old is not None:
                toggles[key] = toggles.get(key, 0) + 1
            if old == "1":
                high[key] = high.get(key, 0) + time - since[key]
            known[key] = new
            since[key] = time

    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        header = True
        comment = False
        pending = ""
        for number, line in enumerate(stream, 1):
            if header:
                pending += line
                if "$end" not in line:
                    continue
                tokens = pending.split()
                pending = ""
                if tokens[0] == "$timescale":
                    match = re.fullmatch(r"(1|10|100)(ps|ns|us)", "".join(tokens[1:-1]))
                    if not match:
                        fail(f"{path}:{number}: timescale {' '.join(tokens[1:-1])}")
                    scale = int(match.group(1)) * VCD_SCALE[match.group(2)]
                elif tokens[0] == "$scope":
                    stack.append(tokens[2])
                elif tokens[0] == "$upscope":
                    stack.pop()
                elif tokens[0] == "$var" and "/".join(stack) == scope:
                    width = int(tokens[2])
                    name = tokens[4].lstrip("\\")
                    if width == 1 and tokens[5] == "$end":
                        entries = [(name, None)]
                    else:
                        match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", tokens[5])
                        if not match:
                            fail(f"{path}:{number}: unparsed variable {' '.join(tokens)}")
                        msb = int(match.group(1))
                        lsb = int(match.group(2)) if match.group(2) else msb
                        step = -1 if msb >= lsb else 1
                        entries = [(name, bit) for bit in range(msb, lsb + step, step)]
                        if len(entries) != width:
                            fail(f"{path}:{number}: width {width} of {name} does not fit its range")
                    bits.setdefault(tokens[3], []).extend(entries)
                elif tokens[0] == "$enddefinitions":
                    header = False
                    if scale is None or not bits:
                        fail(f"{path}: no timescale or no variables in {scope}")
                continue
            text = line.strip()
            if comment:
                comment = "$end" not in text
                continue
            if text.startswith("$comment"):
                comment = "$end" not in text
                continue
            if not text or text in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
                continue
            if text[0] == "#":
                now = int(text[1:]) * scale
                if time is not None and now < time:
                    fail(f"{path}:{number}: time goes back from {time} to {now} ps")
                time = now
                if first is None:
                    first = time
                continue
            if text[0] in "01xzXZ":
                value, code = text[0].lower(), text[1:]
            elif text[0] in "bB" and " " in text:
                value, code = text[1:].split(" ", 1)
                value = value.lower()
            else:
                fail(f"{path}:{number}: unparsed line {text[:80]}")
            if code not in bits:
                continue
            if time is None:
                fail(f"{path}:{number}: value before the first time")
            width = len(bits[code])
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            change(code, value[-width:])
    if time is None:
        fail(f"{path}: no value changes")
    for key, value in known.items():
        if value == "1":
            high[key] = high.get(key, 0) + time - since[key]
    nets = {}
    for code, entries in bits.items():
        for index, (name, bit) in enumerate(entries):
            nets[name if bit is None else f"{name}[{bit}]"] = (toggles.get((code, index), 0), high.get((code, index), 0))
    return nets, first, time, unknown


def activity(arguments):
    mapping = json.loads(read(arguments.map))
    digest = hashlib.sha256(read(arguments.netlist).encode()).hexdigest()
    nets, start, end, unknown = read_vcd(arguments.vcd, arguments.scope)
    if end - start != arguments.window_ps:
        fail(f"{arguments.vcd} covers {start} to {end} ps, not a window of {arguments.window_ps} ps")
    cycles = (end - start) / arguments.period_ps
    written = {}
    for name, value in nets.items():
        original = mapping.get(name, name)
        if written.setdefault(original, value) != value:
            fail(f"{original} listed twice with different counts")
    with open(arguments.out, "w") as out:
        out.write(f"# window_ps {start} {end} period_ps {arguments.period_ps} cycles {cycles:.3f} "
                  f"scope {arguments.scope} nets {len(written)} netlist {digest}\n")
        for name in sorted(written):
            out.write(f"{name} {written[name][0]} {written[name][1]}\n")
    print(f"GATE_POWER_GLITCH activity {len(written)} nets, window {start} to {end} ps, "
          f"{sum(value[0] for value in written.values())} toggles, {unknown} changes to or from x, {arguments.out}")


def read_table(path):
    nets = {}
    try:
        with open(path) as stream:
            header = stream.readline()
            for number, line in enumerate(stream, 2):
                fields = line.split()
                if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]}")
                nets[fields[0]] = int(fields[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not header.startswith("# window_ps ") or not nets:
        fail(f"{path}: no window line or no nets")
    return header.split()[2:4], nets


def summary(arguments):
    window, zero = read_table(arguments.zero)
    sdf_window, sdf = read_table(arguments.sdf)
    if window != sdf_window or set(zero) != set(sdf):
        fail("the two activity files differ in window or nets")
    figures = {}
    passed = False
    for line in read(arguments.log).splitlines():
        if line.startswith("GATE_POWER FAIL"):
            fail(f"{arguments.log}: {line}")
        passed = passed or line.startswith("GATE_POWER PASS ")
        match = re.match(r"^GATE_POWER \S+ \S+ (zero|sdf):\S+ (\S+) .* total_mw (\S+)$", line)
        if match:
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    groups = ["clock_tree", "registers", "logic", "total"]
    if not passed or any((kind, group) not in figures for kind in ("zero", "sdf") for group in groups):
        fail(f"{arguments.log}: the session did not finish or gave no figures")
    toggles_zero = sum(zero.values())
    toggles_sdf = sum(sdf.values())
    fewer = sum(1 for name in zero if sdf[name] < zero[name])
    print(f"GATE_POWER_GLITCH toggles zero_delay {toggles_zero} sdf {toggles_sdf} ratio {toggles_sdf / toggles_zero:.3f} "
          f"nets_with_fewer {fewer} window_ps {window[0]} {window[1]}")
    for group in groups:
        low, high = figures[("zero", group)], figures[("sdf", group)]
        print(f"GATE_POWER_GLITCH {group} zero_delay_mw {low:.3f} sdf_mw {high:.3f} "
              f"glitch_mw {high - low:.3f} ratio {high / low:.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("names", help="plain names for the netlist and the SDF")
    command.add_argument("--netlist", required=True)
    command.add_argument("--sdf", required=True)
    command.add_argument("--out-netlist", required=True)
    command.add_argument("--out-sdf", required=True)
    command.add_argument("--out-map", required=True)
    command = commands.add_parser("activity", help="toggles of a VCD window in the form of gate_power_activity.py")
    command.add_argument("--vcd", required=True)
    command.add_argument("--scope", required=True, help="scope of the netlist's nets in the VCD, '/' between levels")
    command.add_argument("--map", required=True)
    command.add_argument("--netlist", required=True, help="the netlist as written by the flow")
    command.add_argument("--period-ps", type=int, required=True)
    command.add_argument("--window-ps", type=int, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("summary", help="zero-delay and SDF activity and power side by side")
    command.add_argument("--zero", required=True)
    command.add_argument("--sdf", required=True)
    command.add_argument("--log", required=True, help="the power session that read both")
    arguments = parser.parse_args()
    {"names": names, "activity": activity, "summary": summary}[arguments.command](arguments)


if __name__ == "__main__":
    main()
