#!/usr/bin/env python3
"""Routed delays of every clock crossing, from nextpnr's routed netlist and SDF.

Usage: crossing_report.py ROUTED_JSON SDF LPF [--out REPORT]

A crossing is a synchronizer's first flip-flop whose data comes from a
flip-flop on another clock. For each crossing we add the clock arrival at the
source flip-flop, its clock-to-output time and the routed data delay. Bits are
grouped by synchronizer bank (for example the bits of one Gray-code pointer),
and each group must have a bit-to-bit skew below half the sending clock period
and a largest delay below the receiving clock period.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PORTS = {"Q", "F", "OFX", "FCO", "O", "DO0", "DO1", "Z", "CLKO", "CDIVX", "ECLKO", "CLKOP", "CLKOS",
                "CLKOS2", "CLKOS3", "Q0", "Q1", "Q2", "Q3"}


def sdf_unescape(name):
    return name.replace("\\", "")


def parse_sdf(path):
    interconnect = {}
    clock_to_q = {}
    instance = None
    pattern = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    for line in open(path):
        match = re.search(r"\(INSTANCE (.*)\)", line)
        if match:
            instance = sdf_unescape(match.group(1))
            continue
        match = pattern.search(line)
        if match:
            source, sink = sdf_unescape(match.group(1)), sdf_unescape(match.group(2))
            interconnect[(source, sink)] = float(match.group(5)) / 1000.0
            continue
        match = re.search(r"\(IOPATH CLK Q \(([\d.]+):([\d.]+):([\d.]+)\)", line)
        if match and instance:
            clock_to_q[instance] = float(match.group(3)) / 1000.0
    return interconnect, clock_to_q


def split_pin(text):
    cell, _, pin = text.rpartition("/")
    return cell, pin


def parse_lpf_clocks(path):
    periods = {}
    for line in open(path):
        match = re.match(r'\s*FREQUENCY (?:NET|PORT) "([^"]+)" ([0-9.]+) MHZ;', line)
        if match:
            periods[match.group(1)] = 1000.0 / float(match.group(2))
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("sdf")
    parser.add_argument("lpf")
    parser.add_argument("--out")
    parser.add_argument("--period", action="append", default=[],
                        help="NET=ns for a clock that the constraints file does not name")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    module = list(design["modules"].values())[0]
    cells = module["cells"]
    bit_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not net.get("hide_name") or bit not in bit_name:
                bit_name[bit] = name
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "output" if port in OUTPUT_PORTS else "input")
            if direction == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    interconnect, clock_to_q = parse_sdf(args.sdf)
    arrival_to = defaultdict(float)
    for (source, sink), delay in interconnect.items():
        cell, pin = split_pin(sink)
        if pin == "CLK":
            arrival_to[cell] = max(arrival_to[cell], delay)

    periods = parse_lpf_clocks(args.lpf)
    for item in args.period:
        net, value = item.split("=")
        periods[net] = float(value)

    def clock_of(cell):
        bits = cells[cell]["connections"].get("CLK", [])
        return bit_name.get(bits[0], "?") if bits else "?"

    def period_of(clock):
        # nextpnr renames a clock net that it promotes to a global
        if clock.startswith("$glbnet$"):
            clock = clock[len("$glbnet$"):]
        for key, value in periods.items():
            if clock == key or clock.endswith("." + key) or clock.split("$")[0] == key:
                return value
        return None

    # A clock buffer passes its input clock on, so its output net takes the
    # period of its input when the constraints file does not name it.
    for name, cell in cells.items():
        if cell.get("type") != "DCCA":
            continue
        clock_in = cell["connections"].get("CLKI", [])
        clock_out = cell["connections"].get("CLKO", [])
        if not clock_in or not clock_out:
            continue
        out_name = bit_name.get(clock_out[0], "?")
        in_period = period_of(bit_name.get(clock_in[0], "?"))
        if period_of(out_name) is None and in_period is not None:
            periods[out_name] = in_period

    groups = defaultdict(list)
    problems = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or "sync_bit.v" not in cell["attributes"].get("src", ""):
            continue
        data_port = "M" if "M" in cell["connections"] else "DI"
        bits = cell["connections"].get(data_port, [])
        if not bits or bits[0] not in driver:
            continue
        source, source_port = driver[bits[0]]
        source_cell = cells[source]
        if source_cell["type"] != "TRELLIS_FF":
            if "sync_bit.v" not in source_cell["attributes"].get("src", ""):
                problems.append("%s is fed by %s %s, not a flip-flop" % (name, source_cell["type"], source))
            continue
        if clock_of(source) == clock_of(name):
            continue
        route = interconnect.get((source + "/Q", name + "/" + data_port))
        if route is None:
            problems.append("no routed delay for %s -> %s" % (source, name))
            continue
        total = arrival_to[source] + clock_to_q.get(source, 0.0) + route
        group = re.sub(r"\[\d+\]", "[*]", name.split(".chain")[0])
        groups[group].append((total, route, source, name, clock_of(source), clock_of(name)))

    lines = ["| Crossing | Bits | From | To | Largest delay (ns) | Bit skew (ns) | Skew limit (ns) | Result |",
             "|---|---|---|---|---|---|---|---|"]
    for group, members in sorted(groups.items()):
        delays = [m[0] for m in members]
        send, receive = members[0][4], members[0][5]
        send_period, receive_period = period_of(send), period_of(receive)
        skew = max(delays) - min(delays)
        if send_period is None or receive_period is None:
            verdict = "no period"
            problems.append("%s: no clock period for %s or %s" % (group, send, receive))
        else:
            ok = skew < 0.5 * send_period and max(delays) < receive_period
            verdict = "pass" if ok else "FAIL"
            if not ok:
                problems.append("%s: skew %.2f ns, largest %.2f ns" % (group, skew, max(delays)))
        limit = "%.2f" % (0.5 * send_period) if send_period else "?"
        lines.append("| %s | %d | %s | %s | %.2f | %.2f | %s | %s |" % (
            group, len(members), send, receive, max(delays), skew, limit, verdict))
    if not groups:
        problems.append("no clock crossings found")
    text = "\n".join(lines + [""] + ["problem: " + p for p in problems]) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text)
    print("%s crossings: %d groups, %d problems" % ("PASS" if not problems else "FAIL", len(groups), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
