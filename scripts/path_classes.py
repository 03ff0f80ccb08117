#!/usr/bin/env python3
"""Endpoints of a sign-off timing run grouped by path class: worst slack and number of missing endpoints.

Reads the per-endpoint slack rows that sign-off writes for each mode and corner (OUT/timing/MODE/CORNER/sta.tsv),
setup at the slow corner and hold at the fast one, and sorts each endpoint's worst path into the first class whose
start and end patterns match. An endpoint that no class takes fails the run, so that a new kind of path is seen.

    path_classes.py --level cfg_tile --run OUT [--mode func] [--rst]
"""
import argparse
import re
import sys

# Each class: name, start pattern, end pattern (on the endpoint pin or port), both regular expressions
CLASSES = {
    "cfg_tile": [
        ("PE ready into the write slot", r"^pe_write_ready\[", r""),
        ("link, commit and abort inputs", r"^(link_(valid|kind|data)|commit|abort)\b", r""),
        ("reset input", r"^rst_n$", r""),
        ("scan inputs", r"^scan_", r""),
        ("outputs to the PEs", r"", r"^pe_"),
        ("outputs to the spine", r"", r"^(link_credit|done)"),
        ("scan outputs", r"", r"^scan_out"),
        ("lane credits and head select", r"^g_lane\[", r"^g_lane\["),
        ("ingress and dispatch", r"^(u_ingress|u_dispatch|g_lane|u_arbiter)", r"^(u_ingress|u_dispatch|u_arbiter|g_lane)"),
        ("PE port queues and leaves", r"", r"^g_port\["),
        ("other in the tile", r"", r""),
    ],
    "cfg_top": [
        ("PE ready into the tiles", r"^pe_write_ready\[", r""),
        ("memory data into the skid buffer", r"^cm_rsp_data\[", r""),
        ("memory handshakes into the reader", r"^cm_(rsp_valid|req_ready)", r""),
        ("AXI4-Lite ports", r"^s_axi_", r""),
        ("AXI4-Lite ports", r"", r"^s_axi_"),
        ("outputs to memory and PEs", r"", r"^(cm_|pe_|scan_out)"),
        ("scan inputs", r"^scan_", r""),
        ("register block on axi_clk", r"", r"^u_registers\."),
        ("register block on axi_clk", r"^u_registers\.", r""),
        ("skid buffer to the transmitters", r"^u_skid\.", r"^u_transmitter\d\."),
        ("skid buffer", r"^u_skid\.", r"^u_skid\."),
        ("parser, CRC and held beat", r"^u_(parser|crc|beat_writes|skid)\.", r""),
        ("parser, CRC and held beat", r"", r"^u_(parser|crc|beat_writes)\."),
        ("tile pins (links, done, credit)", r"^u_tile\d/", r""),
        ("tile pins (links, done, credit)", r"", r"^u_tile\d/"),
        ("commit loop and stations", r"^u_(commit|station)", r""),
        ("commit loop and stations", r"", r"^u_(commit|station)"),
        ("reader", r"", r"^u_reader\."),
        ("load timer and events", r"", r"^u_(load_timer|core_events)\."),
        ("transmitters", r"", r"^u_transmitter\d\."),
        ("resets and clocking", r"", r"^u_(reset|core_clock|axi_clock)"),
        ("other at the top", r"", r""),
    ],
}


def read_slacks(path, side):
    """Worst slack in ps of each endpoint, with its startpoint."""
    worst = {}
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"path_classes: {error}")
    for row in rows:
        fields = row.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            sys.exit(f"path_classes: unparsed row in {path}: {row}")
        slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, start)
    if not worst:
        sys.exit(f"path_classes: no {side} slack rows in {path}")
    return worst


def classify(level, worst):
    table = {}
    for end, (slack, start) in worst.items():
        for name, start_re, end_re in CLASSES[level]:
            if re.search(start_re, start) and re.search(end_re, end):
                break
        else:
            sys.exit(f"path_classes: no class for {start} -> {end}")
        entry = table.setdefault(name, {"worst": slack, "missing": 0, "endpoints": 0, "path": (start, end)})
        entry["endpoints"] += 1
        if slack < 0:
            entry["missing"] += 1
        if slack < entry["worst"]:
            entry["worst"], entry["path"] = slack, (start, end)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--run", required=True, help="a sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    args = parser.parse_args()

    rows = []
    for side, corner, label in (("max", "SS", "setup"), ("min", "FF", "hold")):
        table = classify(args.level, read_slacks(f"{args.run}/timing/{args.mode}/{corner}/sta.tsv", side))
        for name, entry in sorted(table.items(), key=lambda item: item[1]["worst"]):
            rows.append((label, corner, name, entry))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Check\n     - Class\n     - Worst slack (ps)\n     - Missing endpoints\n     - Worst path")
        for label, corner, name, entry in rows:
            if label == "hold" and entry["worst"] >= 20.0:
                continue
            print(f"   * - {label} {corner}\n     - {name}\n     - {entry['worst']:.1f}\n"
                  f"     - {entry['missing']} of {entry['endpoints']}\n     - ``{entry['path'][0]}`` to ``{entry['path'][1]}``")
    else:
        for label, corner, name, entry in rows:
            print(f"{label:5} {corner}  {entry['worst']:8.1f} ps  {entry['missing']:5} of {entry['endpoints']:6}  {name}:"
                  f"  {entry['path'][0]} -> {entry['path'][1]}")


if __name__ == "__main__":
    main()
