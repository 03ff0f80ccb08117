#!/usr/bin/env python3
"""Where the tile's power goes: the sign-off power report of the tile by cell group and by unit."""
import argparse
import json
import math
import re
import sys
from collections import Counter

sys.setrecursionlimit(100000)
TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
FLOP, ICG = re.compile(r"(SDF|DFF|ASYNC_DFF)"), re.compile(r"ICG")
BUFINV, PHYSICAL = re.compile(r"(BUF|INV|HB|CKINV)"), re.compile(r"(FILLER|DECAP|TAPCELL)")
LANE, PORT = r"g_lane\[\d+\]\.u_lane\.", r"g_port\[\d+\]\.u_port\."
SPARE = re.compile(r"spare_g\d+_[A-Za-z0-9]+_\d+$")
# ATTRIBUTION
# A flop or named cell takes its unit from its name, the first pattern that matches. The clock tree runs from the
# clock port through buffers and clock gates. A buffer or inverter without a unit in its name takes the unit of its
# input's driver, back through such buffers. A logic cell, or a buffer fed from a port, takes the unit of its nearest
# loads: forward through unnamed cells to the first named registers or output ports, the unit with most such pins.
# The spare cells (spare_gNN_CELL_k) are a unit of their own, named like registers, so a hold buffer on the scan hop
# behind a spare flop joins them too.
UNITS = [
    ("ingress (u_ingress)", r"u_ingress\."),
    ("dispatch (u_dispatch)", r"u_dispatch\."),
    ("lanes: token FIFO (store, select pointers, occupancy)", LANE + r"(store|write_select|read_select|occupancy)\["),
    ("lanes: dictionary", LANE + r"dictionary\["),
    ("lanes: head select", LANE + r"head_select\["),
    ("lanes: root registers (root_*)", LANE + r"root_"),
    ("lanes: mid registers (mid_*)", LANE + r"mid_"),
    ("lanes: credits", LANE + r"credits\["),
    ("ports: leaves", PORT + r"g_leaf\[\d+\]\.u_leaf\."),
    ("ports: queues (queue_*, pointers)", PORT + r"(queue_|read_pointer|write_pointer)"),
    ("ports: output registers", PORT + r"(write_data|write_slot|write_valid|commit_out)"),
    ("ports: arbiters", PORT + r"u_arbiter\."),
    ("ports: credit returns", PORT + r"credit_return\["),
    ("tile-level registers", r"[^.]+\$"),
]
SPARE_UNIT, CLOCK_UNIT, PHYSICAL_UNIT = "spares", "clock tree and clock gates", "fillers, decaps and taps (no power)"
UNIT_ORDER = [row for row, _ in UNITS] + [SPARE_UNIT, CLOCK_UNIT, PHYSICAL_UNIT]
OUTPUT_PORT_UNITS = [(r"pe_", "ports: output registers"), (r"link_credit", "ingress (u_ingress)"),
                     (r"", "tile-level registers")]
GROUPS = ["flops' clock pins", "flops' data", "flop switching", "clock tree", "clock gates",
          "data buffers and inverters", "other logic", "spare cells", "fillers, decaps and taps", "leakage, all cells"]
SPARE_LEAKAGE = "leakage, spare cells"  # a part of leakage, all cells, so left out of the sum


class Fail(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fail(f"input: the {what} {path} cannot be read ({error.strerror})")
    if not text.strip():
        raise Fail(f"input: the {what} {path} is empty")
    return text


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fail(f"parse: {where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise Fail(f"negative: {where}: {value} is negative or not finite")
    return value


def read_report(path):
    lines = read_text(path, "power report").splitlines()
    if lines[0].split("\t") != HEADER:
        raise Fail(f"parse: {path}:1: the header is not {' '.join(HEADER)}")
    report = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Fail(f"parse: {path}:{number_}: {len(fields)} fields, not {len(HEADER)}: '{line[:80]}'")
        name = fields[0].replace("\\", "")
        if name in report:
            raise Fail(f"parse: {path}:{number_}: instance {name} is listed twice")
        report[name] = (fields[1], *(number(f, f"{path}:{number_}") for f in fields[2:]))
    return report


def read_activity(path):
    activity = {}
    for number_, line in enumerate(read_text(path, "activity file").splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue  # the loader's own Tcl after the figures
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*', line)
        if not match:
            raise Fail(f"parse: {path}:{number_}: '{line[:80]}'")
        activity[re.sub(r"\\(.)", r"\1", match[1])] = number(match[2], f"{path}:{number_}")
        number(match[3], f"{path}:{number_}")
    return activity


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the ports as name -> direction."""
    text = re.sub(r"//[^\n]*", "", read_text(path, "netlist"))
    instances, ports = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or re.match(r"(wire|module)\b", statement):
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[[^]]*\]\s*)?(\S+)$", statement)
        if declaration:
            ports[declaration[3]] = declaration[1]
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Fail(f"parse: {path}: cannot read the statement '{' '.join(statement.split())[:80]}'")
        pins = {pin: net.strip().lstrip("\\") for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match[3]) if net.strip()}
        instances[match[2].lstrip("\\")] = (match[1], pins)
    return instances, ports


def classify(instances, ports, clock):
    """Cell group of every netlist instance, and the named unit where the name holds one."""
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    group, named = {}, {}
    for name, (cell, pins) in instances.items():
        named[name] = next((row for row, pattern in UNITS if re.match(pattern, name)), None)
        if SPARE.match(name):
            group[name], named[name] = "spare cells", SPARE_UNIT
        elif ICG.match(cell):
            group[name], named[name] = "clock gates", CLOCK_UNIT
        elif FLOP.match(cell):
            group[name] = "flop"
            if named[name] is None:
                raise Fail(f"attribution: flop {name} belongs to no unit")
        elif PHYSICAL.match(cell):
            group[name], named[name] = "fillers, decaps and taps", PHYSICAL_UNIT
        elif re.match(r"(clkbuf_|clkload)", name):
            group[name], named[name] = "clock tree", CLOCK_UNIT
    if clock not in ports:
        raise Fail(f"input: the netlist has no clock port {clock}")
    pending, seen = [clock], {clock}
    while pending:  # the clock tree, from the port through buffers and clock gates to the flops' CLK pins
        for name, pin in loads.get(pending.pop(), []):
            cell, pins = instances[name]
            if FLOP.match(cell) and pin == "CLK":
                continue
            if ICG.match(cell) and pin == "CLK" or BUFINV.match(cell) and group.get(name) in (None, "clock tree"):
                group[name], named[name] = group.get(name, "clock tree"), CLOCK_UNIT
                pending += [net for p, net in pins.items() if p in OUT_PINS and net not in seen]
                seen.update(pins[p] for p in pins if p in OUT_PINS)
            else:
                raise Fail(f"attribution: the clock tree reaches pin {pin} of {name} ({cell})")
    for name, (cell, _) in instances.items():
        group.setdefault(name, "data buffers and inverters" if BUFINV.match(cell) else "other logic")
    return group, named, drivers, loads


def attribute(instances, ports, group, named, drivers, loads):
    """Unit of every instance, by its name or by the attribution rules above."""
    sinks, units = {}, {}

    def nearest(name):  # (depth, Counter of units) of the nearest named loads or output ports
        if sinks.get(name, 0) is None:
            raise Fail(f"attribution: a combinational loop through {name}")
        if name not in sinks:
            sinks[name], found = None, []  # None marks the cell under way
            for net in (net for pin, net in instances[name][1].items() if pin in OUT_PINS):
                if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                    found.append((1, Counter([next(u for p, u in OUTPUT_PORT_UNITS if re.match(p, net))])))
                for load, _ in loads.get(net, []):
                    depth, counts = (0, Counter([named[load]])) if named[load] else nearest(load)
                    found.append((depth + 1, counts))
            depth = min((depth for depth, _ in found), default=math.inf)
            sinks[name] = (depth, sum((counts for d, counts in found if d == depth), Counter()))
        return sinks[name]

    def unit_of(name):
        if named[name]:
            return named[name]
        if name not in units:
            cell, pins = instances[name]
            inputs = [net for pin, net in pins.items() if pin not in OUT_PINS]
            if group[name] == "data buffers and inverters" and len(inputs) == 1 and inputs[0] in drivers:
                driver = drivers[inputs[0]]
                if group[driver] in ("clock tree", "clock gates"):
                    raise Fail(f"attribution: data buffer {name} is driven by the clock tree cell {driver}")
                units[name] = unit_of(driver)
            else:
                counts = nearest(name)[1]
                if not counts:
                    raise Fail(f"attribution: {name} ({cell}) reaches no register and no output port")
                units[name] = max(counts, key=lambda unit: (counts[unit], -UNIT_ORDER.index(unit)))
        return units[name]

    return {name: unit_of(name) for name in instances}


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    return lines + [f"   {' *'[i == 0]} - {cell}" for row in [header] + rows for i, cell in enumerate(row)] + [""]


def check_sum(what, cells, mw, report, report_mw):
    if cells != len(report) or abs(mw - report_mw) > TOLERANCE_MW:
        raise Fail(f"sum: the {what} count {cells} cells and {mw:.3f} mW, the report {len(report)} and "
                   f"{report_mw:.3f} mW")


def by_group(instances, group, report, rates, clock_rate, report_mw):
    """Rows of the first table; the flops' internal power split by the energy of a CLK transition of idle flops."""
    # Flops behind a closed gate draw internal power from their data inputs alone, so only flops clocked in every
    # cycle serve as the measure. Spare flops stay out of the measure and the split, since their power is all in
    # their own group.
    flops = [name for name in instances if group[name] == "flop"]
    idle = [name for name in flops if rates[name][1] == 0 and rates[name][0] >= 0.99 * clock_rate]
    if not idle:
        raise Fail("activity: no flop is clocked in every cycle with its output still, so the clock part cannot be "
                   "measured")
    energy = sum(report[name][1] for name in idle) / sum(rates[name][0] for name in idle)
    sums = {g: [0, 0.0, 0.0, 0.0] for g in GROUPS + [SPARE_LEAKAGE]}  # cells, internal, switching, leakage in mW
    for name in instances:
        key = "flops' clock pins" if group[name] == "flop" else group[name]
        sums[key][0] += 1
        sums[key][1] += report[name][1] * 1e3
        sums[key][2] += report[name][2] * 1e3
        sums["leakage, all cells"][3] += report[name][3] * 1e3
        if group[name] == "spare cells":
            sums[SPARE_LEAKAGE][3] += report[name][3] * 1e3
    flop_internal, sums["flop switching"][2] = sums["flops' clock pins"][1:3]
    clock_part = energy * sum(rates[name][0] for name in flops) * 1e3
    sums["flops' clock pins"][1:3] = [clock_part, 0.0]
    sums["flops' data"][1] = flop_internal - clock_part
    rows, total = [], [0, 0.0, 0.0, 0.0]
    for g in GROUPS + [SPARE_LEAKAGE]:
        if min(sums[g]) < 0:
            raise Fail(f"negative: group {g} comes to {sums[g]}")
        if g in GROUPS:
            total = [a + b for a, b in zip(total, sums[g])]
        rows.append([g, f"{sums[g][0]:,}" if sums[g][0] else "-", *(f"{v:.3f}" for v in sums[g][1:]),
                     f"{sum(sums[g][1:]):.3f}", f"{100 * sum(sums[g][1:]) / report_mw:.1f}"])
    check_sum("groups", total[0], sum(total[1:]), report, report_mw)
    rows.append(["sum", f"{total[0]:,}", *(f"{v:.3f}" for v in total[1:]), f"{sum(total[1:]):.3f}", "100.0"])
    leakage_uw = sums[SPARE_LEAKAGE][3] * 1e3, sums["leakage, all cells"][3] * 1e3
    note = (f"Flops' clock pins: the {len(idle):,} flops clocked in every cycle whose output never toggles draw "
            f"{energy * 1e18:.1f} aJ of internal energy per CLK transition, and every flop's clock part is that "
            f"times its CLK transition rate; flops' data is the rest of the flops' internal power. Spare cells "
            f"(spare_gNN_CELL_k) hold all the spares' power but leakage, the spare flops' clock pins included. "
            f"Leakage, spare cells ({leakage_uw[0]:.3f} uW of {leakage_uw[1]:.3f} uW) is a part of leakage, all cells "
            f"and is not added to the sum again.")
    return rows, note


def by_unit(instances, group, unit, report, rates, clock_rate, frequency, report_mw):
    units = {u: [0, 0, 0.0, 0.0, 0.0] for u in UNIT_ORDER}  # cells, flops, clocked, changing, mW
    for name in instances:
        flop = name in rates
        add = [1, flop, flop and rates[name][0] / clock_rate, flop and rates[name][1] / frequency,
               report[name][4] * 1e3]
        units[unit[name]] = [a + b for a, b in zip(units[unit[name]], add)]
    rows, total = [], [0, 0, 0.0, 0.0, 0.0]
    for u in UNIT_ORDER:
        total = [a + b for a, b in zip(total, units[u])]
        cells, flops, clocked, changing, mw = units[u]
        rows.append([u, f"{cells:,}", f"{flops:,}", f"{clocked:,.1f}", f"{changing:,.1f}", f"{mw:.3f}",
                     f"{100 * mw / report_mw:.1f}"])
    check_sum("units", total[0], total[4], report, report_mw)
    rows.append(["sum", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,.1f}", f"{total[3]:,.1f}",
                 f"{total[4]:.3f}", "100.0"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--report", required=True, help="instances.tsv of the tile's sign-off power check")
    parser.add_argument("--activity", required=True, help="activity.tcl that the report was computed with")
    parser.add_argument("--netlist", required=True, help="the tile's routed netlist, final.v")
    parser.add_argument("--signoff", help="the sign-off report.json, whose figures.power_mw the table must match")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--frequency", type=float, default=1.5e9, help="clock frequency in Hz")
    parser.add_argument("--out", required=True, help="the reStructuredText fragment to write")
    args = parser.parse_args()

    report = read_report(args.report)
    activity = read_activity(args.activity)
    report_mw = sum(row[4] for row in report.values()) * 1e3
    if args.signoff:
        try:
            signoff_mw = float(json.loads(read_text(args.signoff, "sign-off report"))["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError):
            raise Fail(f"parse: {args.signoff} has no figures.power_mw")
        if abs(report_mw - signoff_mw) > TOLERANCE_MW:
            raise Fail(f"sum: the report's instances add up to {report_mw:.3f} mW, its total is {signoff_mw:.3f} mW")
    instances, ports = read_netlist(args.netlist)
    for name in sorted(report.keys() - instances.keys())[:1]:
        raise Fail(f"attribution: {name} of the report is not in the netlist")
    for name in sorted(instances.keys() - report.keys())[:1]:
        raise Fail(f"input: {name} of the netlist is missing from the report")
    group, named, drivers, loads = classify(instances, ports, args.clock)
    unit = attribute(instances, ports, group, named, drivers, loads)
    if activity.get(args.clock, 0) <= 0:
        raise Fail(f"activity: no transitions on the clock port {args.clock}")
    rates = {}  # flop, spare flops too: (CLK transitions, output transitions) per second
    for name in (name for name in instances if FLOP.match(instances[name][0])):
        pins = ("CLK", "QN" if "QN" in instances[name][1] else "Q")
        for pin in (pin for pin in pins if f"{name}.{pin}" not in activity):
            raise Fail(f"activity: the activity file misses pin {pin} of flop {name}")
        rates[name] = tuple(activity[f"{name}.{pin}"] for pin in pins)

    rows, note = by_group(instances, group, report, rates, activity[args.clock], report_mw)
    lines = table(f"Tile power by cell group, {report_mw:.2f} mW at TT in the peak window",
                  ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                  rows) + [note, ""]
    lines += table("Tile power by unit (all lanes together, all ports together)",
                   ["Unit", "Cells", "Flops", "Flops clocked per cycle", "Flops changing per cycle", "Total (mW)",
                    "Share (%)"],
                   by_unit(instances, group, unit, report, rates, activity[args.clock], args.frequency, report_mw))
    lines += [f"Clocked per cycle: CLK transitions over those of the port {args.clock} ({activity[args.clock]:.4g} "
              f"per s); changing per cycle: output transitions over {args.frequency:.4g} Hz.", ""]
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL power-table {error}")
        sys.exit(2)
