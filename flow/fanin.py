#!/usr/bin/env python3
"""Flops in the fan-in of other flops, in a synthesized netlist.

usage: python3 flow/fanin.py NETLIST.json TARGET_REGEX SOURCE_REGEX

For every flip-flop whose output net name matches TARGET_REGEX, the search
walks back from its DI, CE and LSR pins through LUTs, carry cells and the read
address of distributed RAM, and stops at flip-flops, block RAMs and
multipliers. It prints each target with the flops it reached whose output net
name matches SOURCE_REGEX, and exits 1 if any target reaches one, 2 if no
flip-flop matches TARGET_REGEX. A net is named by its shortest name, so a
flop is found by its register's name (a register whose value is also a wire
of another name, such as the merger's dropping and dropping_r, goes by the
shorter one).

The search is structural: it finds paths that synthesis built, including
ones that no input can sensitize, which is what the timing analysis sees.
"""
import json
import re
import sys

STOP = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    target_re, source_re = re.compile(sys.argv[2]), re.compile(sys.argv[3])
    modules = [m for m in design["modules"].values() if m.get("cells")]
    top = max(modules, key=lambda m: len(m["cells"]))

    names = {}
    for net, value in top["netnames"].items():
        bits = value["bits"]
        for i, bit in enumerate(bits):
            if isinstance(bit, int):
                name = net if len(bits) == 1 else "%s[%d]" % (net, i)
                if bit not in names or len(name) < len(names[bit]):
                    names[bit] = name

    driver = {}
    for cell in top["cells"].values():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = cell

    targets = hits_total = 0
    for cell in top["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        if not target_re.search(names.get(q, "")):
            continue
        targets += 1
        stack = [b for p in ("DI", "CE", "LSR") for b in cell["connections"].get(p, [])
                 if isinstance(b, int)]
        seen, hits = set(), set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            source = driver[bit]
            if source["type"] in STOP:
                if source_re.search(names.get(bit, "")):
                    hits.add(names[bit])
                continue
            for port, direction in source["port_directions"].items():
                # a distributed RAM reads combinationally from RAD only
                if source["type"] == "TRELLIS_DPR16X4" and not port.startswith("RAD"):
                    continue
                if direction == "input":
                    stack += [b for b in source["connections"][port] if isinstance(b, int)]
        if hits:
            hits_total += 1
        print("%s %s %s" % (names[q], "REACHES" if hits else "clear", " ".join(sorted(hits))))
    if targets == 0:
        print("FAIL fanin: no flip-flop matches %s" % sys.argv[2])
        sys.exit(2)
    print("%d of %d target flops reach a source" % (hits_total, targets))
    sys.exit(1 if hits_total else 0)


if __name__ == "__main__":
    main()
