#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0                 # static drop per rail at 1.25 times peak power, top and tile added
ANNOTATED_MIN_PCT = 95.0        # pins with activity from the file, the bar of sign-off's own power check
RAILS = ("VDD", "VSS")


class MissingInput(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise MissingInput(f"{path} is missing or empty")
    return path


def source_volts(vsrc):
    """Supply of the analysis, from its source file of the power rail."""
    volts = {float(line.split(",")[3]) for line in need(vsrc).read_text().splitlines() if line.strip()}
    if len(volts) != 1:
        raise MissingInput(f"{vsrc}: no single source voltage ({sorted(volts)})")
    return volts.pop()


def top_drops(voltage_file, rail, supply, load_suffix):
    """Worst and mean drop in volts at each tile's load terminals, and the worst at the top's own cells."""
    tiles = {}
    spine = None
    with open(need(voltage_file), newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            place = (float(row["X location"]), float(row["Y location"]))
            name = row["Instance"]
            if name.endswith(load_suffix):
                tile = tiles.setdefault(name[:-len(load_suffix)], {"worst": (-1.0, None), "total": 0.0, "count": 0})
                tile["worst"] = max(tile["worst"], (drop, place))
                tile["total"] += drop
                tile["count"] += 1
            elif spine is None or drop > spine[0]:
                spine = (drop, place, name)
    return tiles, spine


def spine_power(power_report):
    """The timer's total less the tiles' views, in mW, and the parasitics it used."""
    totals = {}
    parasitics = None
    for line in need(power_report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Macro", "Total"):
            totals[fields[0]] = float(fields[4])
        elif line.startswith("Parasitics: "):
            parasitics = line.removeprefix("Parasitics: ").strip()
    if set(totals) != {"Macro", "Total"} or parasitics is None:
        raise MissingInput(f"{power_report}: no Total and Macro rows, or no parasitics line")
    return (totals["Total"] - totals["Macro"]) * 1e3, parasitics


def peak_activity(summary, annotation):
    """Window of the activity run and the share of pins that the file annotated in the analysis."""
    fields = {}
    for line in need(summary).read_text().splitlines():
        if line.strip():
            key, _, value = line.partition(" ")
            fields[key] = value.split()
    if "window_ns" not in fields or "pins" not in fields:
        raise MissingInput(f"{summary}: no window_ns or pins line")
    window = [int(value) for value in fields["window_ns"]]
    counts = {}
    for line in need(annotation).read_text().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match[1]] = int(match[2])
    total = sum(counts.values())
    if total == 0:
        raise MissingInput(f"{annotation}: no pin counts")
    read = counts.get("saif", 0)
    share = 100 * read / total
    if share < ANNOTATED_MIN_PCT:
        raise MissingInput(f"the activity file annotates {share:.1f}% of the pins ({read} of {total}), "
                           f"at least {ANNOTATED_MIN_PCT:g}% must come from it")
    return window, read, total, share


def tile_signoff(report_file, supply, layout_sum):
    """The tile's own worst drop per rail in volts and the power it was judged at, from its sign-off report."""
    report = json.loads(need(report_file).read_text())
    if layout_sum:
        digest, path = need(layout_sum).read_text().split()[:2]
        judged = report.get("inputs", {}).get(path)
        if judged is None:
            raise MissingInput(f"{report_file}: the tile's sign-off report does not list {path}")
        if judged != digest:
            raise MissingInput(f"{report_file}: the tile's sign-off judged another {path} than the one now built")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise MissingInput(f"{report_file}: the tile's sign-off report has no ir or power check")
    figures = checks["power"].get("figures", {})
    power = figures.get("power_mw", {}).get("value")
    if power is None:
        raise MissingInput(f"{report_file}: no power_mw figure")
    workload_ns = figures.get("workload_ns", {}).get("value")
    drops = {}
    for item in checks["ir"].get("items", []):
        rail = item["name"].removeprefix("drop/")
        millivolts = re.search(r"([\d.]+)\s*mV", item.get("text", ""))
        percent = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if rail in RAILS and percent:
            drops[rail] = float(percent[1]) / 100 * supply
        elif rail in RAILS and millivolts:
            drops[rail] = float(millivolts[1]) * 1e-3
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise MissingInput(f"{report_file}: no ir drop for {', '.join(missing)}")
    return drops, float(power), workload_ns, report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description="Static drop per tile instance and rail, the top's and the tile's own added.")
    parser.add_argument("--reports", required=True,
                        help="folder with the grid analysis' ir_VDD.csv, ir_VSS.csv, ir_power.rpt and ir_activity.rpt")
    parser.add_argument("--vsrc", required=True, help="source file of the power rail, for the supply")
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report.json, with its ir and power checks")
    parser.add_argument("--tile-mw", type=float, required=True, help="tile power that the analysis drew, at peak")
    parser.add_argument("--factor", type=float, required=True, help="margin on peak power")
    parser.add_argument("--supply", type=float, required=True, help="supply that the limit is a share of, in volts")
    parser.add_argument("--activity", required=True, help="summary of the peak activity run, with its window and pin count")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--tile-layout-sum", help="sha256sum line of the tile's layout, which its sign-off report must list")
    parser.add_argument("--inputs", help="list of the input files and their sums, copied into the table")
    parser.add_argument("--out", required=True, help="table file")
    args = parser.parse_args()

    try:
        supply = source_volts(args.vsrc)
        if abs(supply - args.supply) > 1e-6:
            raise MissingInput(f"{args.vsrc}: sources at {supply} V, the limit is against {args.supply} V")
        tile_drops, tile_power, tile_workload_ns, tile_verdict = tile_signoff(args.tile_report, supply, args.tile_layout_sum)
        spine_mw, parasitics = spine_power(Path(args.reports) / "ir_power.rpt")
        window, annotated, pins, share = peak_activity(args.activity, Path(args.reports) / "ir_activity.rpt")
        top = {rail: top_drops(Path(args.reports) / f"ir_{rail}.csv", rail, supply, "_load") for rail in RAILS}
        names = [f"u_tile{index}" for index in range(args.tiles)]
        for rail in RAILS:
            absent = [name for name in names if name not in top[rail][0]]
            if absent or top[rail][1] is None:
                raise MissingInput(f"ir_{rail}.csv has no load terminals of {', '.join(absent) or 'the spine'}")
    except (MissingInput, OSError, ValueError, KeyError) as error:
        print(f"FAIL ir-report input: {error}")
        sys.exit(2)

    # Static drop is linear in current, so every drop at peak power is scaled by the factor
    scale = args.factor
    tile_scale = args.factor * args.tile_mw / tile_power

    def pct(volts):
        return 100 * volts / supply

    rows = []
    for name in names:
        for rail in RAILS:
            tile = top[rail][0][name]
            worst, place = tile["worst"]
            top_pct = pct(worst * scale)
            own_pct = pct(tile_drops[rail] * tile_scale)
            rows.append({"instance": name, "rail": rail, "top_pct": top_pct, "top_mv": worst * scale * 1e3,
                         "place": place, "mean_pct": pct(tile["total"] / tile["count"] * scale),
                         "own_pct": own_pct, "sum_pct": top_pct + own_pct})
    for rail in RAILS:
        drop, place, cell = top[rail][1]
        rows.append({"instance": "spine", "rail": rail, "top_pct": pct(drop * scale), "top_mv": drop * scale * 1e3,
                     "place": place, "mean_pct": None, "own_pct": 0.0, "sum_pct": pct(drop * scale), "cell": cell})
    for row in rows:
        row["result"] = "PASS" if row["sum_pct"] <= LIMIT_PCT else "FAIL"

    lines = [
        f"Static IR drop per instance at {args.factor:g} x peak power, TT, supply {supply:.3f} V",
        "",
        f"Each tile draws {args.factor * args.tile_mw:.2f} mW ({args.factor:g} x {args.tile_mw:g} mW, the tile's power at TT "
        f"from its sign-off power check" + (f" over {tile_workload_ns:.0f} ns of the workload" if tile_workload_ns else "")
        + "), spread evenly over the pieces of its M6 supply pins.",
        f"The spine's own cells draw {args.factor * spine_mw:.1f} mW ({args.factor:g} x {spine_mw:.1f} mW, the timer's "
        f"figure at TT with {parasitics}), switching as the routed netlist did in the workload's peak window "
        f"from {window[0]} to {window[1]} ns.",
        f"The activity file gives {annotated} of the {pins} pins their activity ({share:.1f}%, at least {ANNOTATED_MIN_PCT:g}%).",
        "The grid analysis runs at peak power, and each of its drops is scaled by the factor, since static drop is linear in current.",
        f"The tile's own drop is its sign-off figure ({tile_verdict}) at {tile_power:.2f} mW, scaled by "
        f"{args.factor:g} x {args.tile_mw:g} / {tile_power:.2f} = {tile_scale:.4f}: "
        + ", ".join(f"{rail} {tile_drops[rail] * 1e3:.2f} mV to {tile_drops[rail] * tile_scale * 1e3:.2f} mV" for rail in RAILS) + ".",
        f"The limit is {LIMIT_PCT:g}% of the supply per rail, with the top's and the tile's own drops added.",
        "",
        f"{'instance':9} {'rail':4} {'top worst %':>11} {'top mV':>7} {'at x, y (um)':>19} {'top mean %':>10} "
        f"{'tile own %':>10} {'sum %':>6} {'limit %':>7}  result",
    ]
    for row in rows:
        place = f"{row['place'][0]:.2f}, {row['place'][1]:.2f}"
        mean = f"{row['mean_pct']:.3f}" if row["mean_pct"] is not None else "-"
        own = f"{row['own_pct']:.3f}" if row["instance"] != "spine" else "-"
        lines.append(f"{row['instance']:9} {row['rail']:4} {row['top_pct']:11.3f} {row['top_mv']:7.2f} {place:>19} "
                     f"{mean:>10} {own:>10} {row['sum_pct']:6.3f} {LIMIT_PCT:7.2f}  {row['result']}")
    spine_cells = ", ".join(f"{row['rail']} at {row['cell']}" for row in rows if row["instance"] == "spine")
    failed = [row for row in rows if row["result"] == "FAIL"]
    lines += ["", f"Worst spine cells: {spine_cells}.",
              f"{len(rows) - len(failed)} of {len(rows)} rows pass."]
    if args.inputs:
        lines += ["", "Inputs:"] + ["  " + line for line in need(args.inputs).read_text().splitlines()]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    for row in rows:
        print(f"{row['result']} {row['instance']} {row['rail']}: {row['sum_pct']:.3f}% (top {row['top_pct']:.3f}%"
              + (f" + tile {row['own_pct']:.3f}%" if row["instance"] != "spine" else "") + f", at most {LIMIT_PCT:g}%)")
    print(f"ir-report: spine {spine_mw:.1f} mW at peak, activity of {share:.1f}% of the pins from the window "
          f"{window[0]} to {window[1]} ns")
    print(f"ir-report: {len(rows) - len(failed)} of {len(rows)} pass, table in {out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
