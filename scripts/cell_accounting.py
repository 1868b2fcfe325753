#!/usr/bin/env python3
"""Count the cells of a placed or routed top netlist by unit and by the step that added them.

usage: cell_accounting.py NETLIST LIBERTY [LIBERTY ...] [--roots N]
"""
import argparse
import collections
import re
import sys

# units by instance prefix, the longest first
UNITS = [
    ("u_peak.u_lane0", "peak lane 0"),
    ("u_peak.u_lane1", "peak lane 1"),
    ("u_peak.u_lane2", "peak lane 2"),
    ("u_peak.u_lane3", "peak lane 3"),
    ("u_peak.u_format", "report formatter"),
    ("u_canceller", "host canceller"),
    ("u_input", "input stage"),
    ("u_apb", "APB bridge and hub"),
    ("u_hub", "APB bridge and hub"),
    ("u_clkgen", "clock and reset generation"),
    ("u_rst_", "clock and reset generation"),
    ("u_part", "partition"),
]

# the step that added a cell, by the name that the flow or the project's scripts give it
ORIGINS = [
    (r"^clktree_|^clktrim_|^clkbuf|^clkload", "clock tree"),
    (r"^hold\d|^presetn_removal", "hold repair"),
    (r"^place\d", "design repair at placement"),
    (r"^wire\d|^max_length", "design repair at placement"),
    (r"^fanout\d|^max_cap\d|^load_slew\d|^split\d", "design repair at placement"),
    (r"^input\d|^output\d", "port buffers"),
    (r"^rebuffer\d|^gate_clone|^longwire_|^isolate_|^electrical_", "setup repair and ECO"),
    (r"^antenna|^ANTENNA", "antenna diodes"),
    (r"^scan_lockup", "scan lockup latches"),
    (r"^FILLER|^TAP|^PHY_|^fill", "fill and taps"),
]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", bus.group(2)):
                    outputs.add(bus.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = {
                "area": float(area.group(1)) if area else 0.0,
                "outputs": outputs,
                "sequential": sequential,
            }
    return cells


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");", text.find("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            net = pin.group(2).strip().lstrip("\\").strip()
            pins[pin.group(1)] = net
        instances[name] = (master, pins)
    return instances


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def origin_of(name, master):
    for pattern, origin in ORIGINS:
        if re.search(pattern, name):
            return origin
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--roots", type=int, default=25)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit("FAIL no instances read from " + args.netlist)
    unknown = sorted({master for master, _ in instances.values() if master not in library and master != "corr_part"})
    if unknown:
        sys.exit("FAIL masters without Liberty: " + " ".join(unknown[:10]))

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master == "corr_part":
            continue
        outputs = library[master]["outputs"]
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                driver[net] = name
            else:
                loads[net].append(name)

    def is_buffer(name):
        master = instances[name][0]
        return re.match(r"sg13g2_(buf_|dlygate\w+|inv_)", master) is not None

    # a register or latch names its unit; combinational cells take the unit of the sequential cells
    # that they feed, a buffer also that of the driver behind it
    unit = {}
    for name, (master, _) in instances.items():
        owner = unit_of(name)
        if owner and master != "corr_part":
            unit[name] = owner

    sinks_cache = {}

    def forward_units(start):
        seen = set()
        found = set()
        stack = [start]
        while stack:
            name = stack.pop()
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin not in library[master]["outputs"]:
                    continue
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    load_master = instances[load][0]
                    if library[load_master]["sequential"] or load in unit and origin_of(load, load_master) == "synthesized logic":
                        if load in unit:
                            found.add(unit[load])
                        else:
                            found.add("top registers")
                    else:
                        stack.append(load)
            if len(seen) > 20000:
                break
        return found

    for name, (master, _) in instances.items():
        if name in unit or master == "corr_part":
            continue
        if library[master]["sequential"]:
            unit[name] = "top registers"
            continue
        found = forward_units(name)
        if len(found) == 1:
            unit[name] = found.pop()
        elif found:
            unit[name] = "shared"
        else:
            unit[name] = "no sequential load"

    # the root that a flow buffer serves: follow buffers and inverters back to the first other driver
    def root_of(name):
        net = None
        current = name
        for _ in range(64):
            master, pins = instances[current]
            inputs = [net for pin, net in pins.items() if pin not in library[master]["outputs"]]
            if not inputs:
                return current, None
            net = inputs[0]
            source = driver.get(net)
            if source is None:
                return "(port) " + net, net
            if not is_buffer(source) or origin_of(source, instances[source][0]) == "synthesized logic":
                return source, net
            current = source
        return current, net

    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    origins = collections.Counter()
    origin_area = collections.Counter()
    roots = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.Counter()
    flop_area = 0.0
    for name, (master, _) in instances.items():
        if master == "corr_part":
            continue
        origin = origin_of(name, master)
        if origin == "fill and taps":
            continue
        area = library[master]["area"]
        entry = table[unit[name]][origin]
        entry[0] += 1
        entry[1] += area
        origins[origin] += 1
        origin_area[origin] += area
        if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
            flops[unit[name]] += 1
            flop_area += area
        if origin in ("design repair at placement", "hold repair", "setup repair and ECO", "port buffers"):
            source, net = root_of(name)
            key = (origin, unit.get(source, "port") + ": " + (source if source.startswith("(port)") else source + " / " + str(net)))
            roots[key][0] += 1
            roots[key][1] += area

    columns = ["synthesized logic", "design repair at placement", "port buffers", "setup repair and ECO",
               "hold repair", "clock tree", "tie cells", "antenna diodes", "scan lockup latches"]
    print("cells by unit and origin (area in um2)")
    print("unit".ljust(28) + "".join(c[:14].rjust(16) for c in columns) + "total".rjust(10) + "area".rjust(12) + "flops".rjust(8))
    total_cells = 0
    total_area = 0.0
    for owner in sorted(table, key=lambda u: -sum(v[0] for v in table[u].values())):
        row = table[owner]
        cells = sum(v[0] for v in row.values())
        area = sum(v[1] for v in row.values())
        total_cells += cells
        total_area += area
        print(owner[:27].ljust(28) + "".join(str(row[c][0]).rjust(16) for c in columns)
              + str(cells).rjust(10) + ("%.0f" % area).rjust(12) + str(flops[owner]).rjust(8))
    print("total".ljust(28) + "".join(str(origins[c]).rjust(16) for c in columns) + str(total_cells).rjust(10)
          + ("%.0f" % total_area).rjust(12) + str(sum(flops.values())).rjust(8))
    print("area by origin: " + ", ".join("%s %.0f" % (c, origin_area[c]) for c in columns))
    print("flip-flop area %.0f um2" % flop_area)
    print()
    print("roots of the most added buffers (origin, driver / net, cells, area)")
    for (origin, key), (count, area) in sorted(roots.items(), key=lambda item: -item[1][0])[:args.roots]:
        print("  %-28s %-70s %6d %10.0f" % (origin, key[:70], count, area))
    print("ACCOUNTING DONE: %d cells, %.0f um2" % (total_cells, total_area))


if __name__ == "__main__":
    main()
