#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class BadInput(Exception):
    pass


def window_ns(log, start_figure, end_figure):
    """Start and end of the window from the FIGURE lines of a passing run."""
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH PASS" not in lines or "BENCH FAIL" in text:
        raise BadInput(f"{log}: the run did not pass")
    figures = {}
    for name in (start_figure, end_figure):
        found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
        if len(found) != 1:
            raise BadInput(f"{log}: {len(found)} lines 'FIGURE {name}', not one")
        figures[name] = int(found[0])
    start, end = figures[start_figure], figures[end_figure]
    if end <= start:
        raise BadInput(f"{log}: the window {start} to {end} ns is empty")
    return start, end


def bit_names(name, width, bounds):
    """Names of a variable's bits, leftmost first, as the value string gives them."""
    if width == 1 and not bounds:
        return [name]
    if bounds:
        numbers = [int(one) for one in bounds.strip("[]").split(":")]
        left, right = numbers[0], numbers[-1]
    else:
        left, right = width - 1, 0
    step = -1 if left >= right else 1
    if abs(left - right) + 1 != width:
        raise BadInput(f"variable {name} {bounds} is {width} bits wide")
    return [f"{name}[{left + step * position}]" for position in range(width)]


class Signal:
    """One dump code: its bits' values and their times high, unknown and toggles in the window."""
    __slots__ = ("names", "value", "since", "high", "unknown", "toggles")

    def __init__(self, names):
        width = len(names)
        self.names = [names]
        self.value = "x" * width
        self.since = [0] * width
        self.high = [0] * width
        self.unknown = [0] * width
        self.toggles = [0] * width

    def open(self, time):
        self.since = [time] * len(self.value)

    def settle(self, position, time):
        held = time - self.since[position]
        level = self.value[position]
        if level == "1":
            self.high[position] += held
        elif level != "0":
            self.unknown[position] += held
        self.since[position] = time

    def change(self, value, time, counting):
        width = len(self.value)
        if len(value) < width:
            fill = value[0] if value[0] in "xz" else "0"
            value = fill * (width - len(value)) + value
        elif len(value) > width:
            value = value[-width:]
        if value == self.value:
            return
        if counting:
            old = self.value
            for position in range(width):
                if old[position] != value[position]:
                    self.settle(position, time)
                    if old[position] in "01" and value[position] in "01":
                        self.toggles[position] += 1
        self.value = value

    def close(self, time):
        for position in range(len(self.value)):
            self.settle(position, time)


def read_vcd(vcd, scope, start_ps, end_ps):
    """Signals of the scope, accounted over [start_ps, end_ps) in the dump's time unit scaled to ps."""
    wanted = scope.split(".")
    path = []
    signals = {}
    unit_ps = None
    with open(vcd, "r", errors="replace") as stream:
        header = []
        for line in stream:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise BadInput(f"{vcd}: no $enddefinitions, the dump is cut off or empty")
        words = " ".join(header).split()
        index = 0
        while index < len(words):
            word = words[index]
            if word == "$timescale":
                text = ""
                index += 1
                while words[index] != "$end":
                    text += words[index]
                    index += 1
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise BadInput(f"{vcd}: timescale {text} is not read")
                unit_ps = int(match[1]) * {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}.get(match[2], 0)
                if not unit_ps:
                    raise BadInput(f"{vcd}: timescale {text} is finer than 1 ps")
            elif word == "$scope":
                path.append(words[index + 2])
                index += 3
            elif word == "$upscope":
                path.pop()
                index += 1
            elif word == "$var":
                width, code, name = int(words[index + 2]), words[index + 3], words[index + 4]
                bounds = words[index + 5] if words[index + 5] != "$end" else ""
                if path == wanted:
                    names = bit_names(name.removeprefix("\\"), width, bounds)
                    if code in signals:
                        signals[code].names.append(names)
                    else:
                        signals[code] = Signal(names)
                index += 5 if not bounds else 6
            index += 1
        if unit_ps is None:
            raise BadInput(f"{vcd}: no timescale")
        if not signals:
            raise BadInput(f"{vcd}: no variables in scope {scope}")

        start, end = round(start_ps / unit_ps), round(end_ps / unit_ps)
        opened = closed = False
        time = 0
        pending = {}

        def commit(at):
            counting = opened and at < end
            for code, value in pending.items():
                signal = signals.get(code)
                if signal is not None:
                    signal.change(value, at, counting)
            pending.clear()

        for line in stream:
            first = line[:1]
            if first == "#":
                commit(time)
                time = int(line[1:])
                if not opened and time >= start:
                    for signal in signals.values():
                        signal.open(start)
                    opened = True
                if time >= end:
                    closed = True
                    break
            elif first in "01xzXZ":
                pending[line[1:].strip()] = first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                pending[code] = value.lower()
        if not closed:
            commit(time)
            raise BadInput(f"{vcd}: the dump ends at {time * unit_ps:.0f} ps, before the window's end at {end_ps} ps")
    for signal in signals.values():
        signal.close(end)
    return signals, unit_ps


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None or name is not None:
            yield ("name", escaped if escaped is not None else name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


def read_netlist(netlist, module):
    """Instances of a flat module and the net bits on each of their pins."""
    stream = list(tokens(Path(netlist).read_text()))
    index = 0

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(stream):
            raise BadInput(f"{netlist}: ends inside module {module}")
        token = stream[index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise BadInput(f"{netlist}: {token[1]} where {value or kind} was expected")
        index += 1
        return token[1]

    def peek(value):
        return index < len(stream) and stream[index][1] == value

    while index < len(stream) and not (stream[index] == ("name", "module") and stream[index + 1] == ("name", module)):
        index += 1
    if index >= len(stream):
        raise BadInput(f"{netlist}: no module {module}")
    index += 2
    while not peek(";"):
        index += 1
    take("mark", ";")

    widths = {}
    instances = []

    def bits(name, low=None, high=None):
        if low is not None:
            return [f"{name}[{bit}]" for bit in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]
        if name in widths:
            left, right = widths[name]
            step = -1 if left >= right else 1
            return [f"{name}[{bit}]" for bit in range(left, right + step, step)]
        return [name]

    def expression():
        if peek(")"):
            return []
        if peek("{"):
            take("mark", "{")
            found = expression()
            while peek(","):
                take("mark", ",")
                found += expression()
            take("mark", "}")
            return found
        kind, value = stream[index]
        if kind == "constant":
            take()
            base, digits = value.split("'")[1][0].lower(), value.split("'")[1][1:].replace("_", "")
            if base != "b":
                raise BadInput(f"{netlist}: constant {value} is not binary")
            return [f"'{digit.lower()}" for digit in digits]
        name = take("name")
        if peek("["):
            take("mark", "[")
            high = take("number")
            low = high
            if peek(":"):
                take("mark", ":")
                low = take("number")
            take("mark", "]")
            return bits(name, low, high)
        return bits(name)

    while not peek("endmodule"):
        word = take("name")
        if word in ("input", "output", "inout", "wire"):
            if peek("["):
                take("mark", "[")
                left = take("number")
                take("mark", ":")
                right = take("number")
                take("mark", "]")
            else:
                left = right = None
            while True:
                name = take("name")
                if left is not None:
                    widths[name] = (left, right)
                if not peek(","):
                    break
                take("mark", ",")
            take("mark", ";")
            continue
        if word == "assign":
            raise BadInput(f"{netlist}: module {module} has an assign, which this reader does not follow")
        instance = take("name")
        take("mark", "(")
        pins = {}
        while not peek(")"):
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            pins[pin] = expression()
            take("mark", ")")
            if peek(","):
                take("mark", ",")
        take("mark", ")")
        take("mark", ";")
        instances.append((word, instance, pins))
    return instances


SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*")


def saif_name(name):
    if "/" in name or not SAIF_NAME.fullmatch(name):
        raise BadInput(f"name {name} can't stand in SAIF")
    return name


def write_saif(out, signals, instances, scope, duration, unit_ps):
    """Backward SAIF: the scope's nets, then each instance's pins with the activity of the net bit on them."""
    levels = scope.split(".")
    by_name = {}
    for signal in signals.values():
        for names in signal.names:
            for position, name in enumerate(names):
                by_name[name] = (signal, position)

    def entry(name, net):
        if net.startswith("'"):
            level = net[1]
            high = duration if level == "1" else 0
            low = duration if level == "0" else 0
            return f"({saif_name(name)} (T0 {low}) (T1 {high}) (TX {duration - high - low}) (TC 0))"
        signal, position = by_name[net]
        high, unknown = signal.high[position], signal.unknown[position]
        return (f"({saif_name(name)} (T0 {duration - high - unknown}) (T1 {high}) (TX {unknown}) "
                f"(TC {signal.toggles[position]}))")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(PROGRAM_NAME "scripts/peak_activity.py")', "(DIVIDER / )", f"(TIMESCALE {unit_ps} ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {level}" for level in levels]
    lines.append("(NET")
    lines += [entry(name, name) for name in by_name]
    lines.append(")")
    pins = missing = 0
    for _, instance, connections in instances:
        rows = []
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if net.startswith("'") or net in by_name:
                    rows.append(entry(name, net))
                    pins += 1
                else:
                    missing += 1
        if rows:
            lines += [f"(INSTANCE {saif_name(instance)}", "(NET"] + rows + ["))"]
    lines += [")"] * len(levels)
    lines.append(")")
    Path(out).write_text("\n".join(lines) + "\n")
    return pins, missing


def main():
    parser = argparse.ArgumentParser(description="Activity of every pin of a flat netlist over the bench's peak window, "
                                                 "from a dump of its nets, written as SAIF.")
    parser.add_argument("--log", required=True, help="the simulator's log, with the bench's FIGURE lines")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the design's scope in the dump")
    parser.add_argument("--netlist", required=True, help="the simulated netlist, whose instances' pins are written")
    parser.add_argument("--module", required=True, help="the netlist's flat module that the scope holds")
    parser.add_argument("--start-figure", default="peak_start_ns")
    parser.add_argument("--end-figure", default="peak_end_ns")
    parser.add_argument("--out", required=True, help="SAIF file")
    parser.add_argument("--summary", required=True, help="window and counts, one per line")
    args = parser.parse_args()

    try:
        start_ns, end_ns = window_ns(args.log, args.start_figure, args.end_figure)
        if not Path(args.vcd).is_file() or Path(args.vcd).stat().st_size == 0:
            raise BadInput(f"{args.vcd} is missing or empty")
        instances = read_netlist(args.netlist, args.module)
        signals, unit_ps = read_vcd(args.vcd, args.scope, start_ns * 1000, end_ns * 1000)
        duration = round((end_ns - start_ns) * 1000 / unit_ps)
        pins, missing = write_saif(args.out, signals, instances, args.scope, duration, unit_ps)
    except (BadInput, OSError, ValueError, IndexError) as error:
        print(f"FAIL peak activity: {error}")
        sys.exit(2)

    bits = [(signal, position) for signal in signals.values() for position in range(len(signal.value))]
    toggles = sum(signal.toggles[position] for signal, position in bits)
    unknown = sum(1 for signal, position in bits if signal.unknown[position] > 0)
    quiet = sum(1 for signal, position in bits if signal.toggles[position] == 0)
    summary = [f"window_ns {start_ns} {end_ns}", f"scope {args.scope}", f"bits {len(bits)}", f"toggles {toggles}",
               f"quiet_bits {quiet}", f"unknown_bits {unknown}", f"instances {len(instances)}", f"pins {pins}",
               f"pins_not_dumped {missing}"]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print(f"peak activity: {start_ns} to {end_ns} ns, {len(bits)} bits of {args.scope}, {toggles} toggles, "
          f"{quiet} bits quiet, {unknown} bits unknown for part of the window; {pins} pins of {len(instances)} instances, "
          f"{missing} on nets that the dump lacks")


if __name__ == "__main__":
    main()
