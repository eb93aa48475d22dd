#!/usr/bin/env python3
"""Full-size run: place and route every seed side by side, then timing, utilization, crossings and bitstream."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
LPF = os.path.join(ROOT, "flow", "constraints", "schedule_clust.lpf")


def parse_log(path):
    text = open(path).read() if os.path.isfile(path) else ""
    clocks = {}
    for name, value, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text):
        clocks[name] = (float(value), verdict, float(target))
    holds = re.findall(r"(\d+) Hold/min time violations", text)
    finished = "Routing complete" in text
    utilisation = {}
    section = text.split("Device utilisation:")[-1] if "Device utilisation:" in text else ""
    for kind, used, total in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", section.split("Info: Placed")[0]):
        utilisation[kind] = (int(used), int(total))
    # the delays between domains of the routed design, not the placer's estimate
    routed = text.split("Routing complete")[-1] if finished else ""
    cross = re.findall(r"Max delay (posedge \S+|<async>)\s+-> (posedge \S+|<async>)\s*: ([0-9.]+) ns", routed)
    # nextpnr prints the hold count only when it is not zero, so a missing line
    # means zero only in a log that finished routing and timed every clock
    if holds:
        hold = int(holds[-1])
    else:
        hold = 0 if finished and clocks else None
    # nextpnr skips a buffer that finds no global left and lets the router take
    # its whole clock net through the fabric, so every DCCA must be listed here
    globals_routed = re.findall(r"routing clock net (\S+) using global (\d+)", text)
    return {"clocks": clocks, "hold": hold, "utilisation": utilisation, "globals": globals_routed,
            "cross": cross, "finished": finished, "found": bool(text)}


def globals_complete(result):
    buffers = result["utilisation"].get("DCCA", (0, 0))[0]
    return buffers > 0 and len(result["globals"]) == buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--cores", type=int, default=0)
    parser.add_argument("--floorplan", action="store_true",
                        help="fix each core's multipliers and block RAMs in a rectangle of its own")
    parser.add_argument("--router", default="router1", choices=["router1", "router2", "router2alt"])
    parser.add_argument("--report-only", action="store_true",
                        help="skip synthesis and place and route, and report the seeds already routed")
    args = parser.parse_args()
    suffix = ("_floorplan" if args.floorplan else "") + ("_" + args.router if args.router != "router1" else "")
    options = (["--floorplan"] if args.floorplan else []) + ["--router", args.router]
    flow = [sys.executable, os.path.join(ROOT, "flow", "flow.py")]

    if not args.report_only:
        synth = flow + ["synth", "--build", args.build] + (["--cores", str(args.cores)] if args.cores else [])
        if subprocess.run(synth).returncode:
            return 1

        jobs = []
        for index, seed in enumerate(args.seeds):
            command = flow + ["pnr", "--build", args.build, "--speed", str(args.speed), "--seed", str(seed)] + options
            if index == 0:
                command.append("--placement-picture")
            jobs.append((seed, subprocess.Popen(command)))
        for seed, job in jobs:
            job.wait()

    summary = []
    committed = args.seeds[0]
    passed = {}
    for seed in args.seeds:
        folder = os.path.join(args.build, "pnr", "grade%d_seed%d%s" % (args.speed, seed, suffix))
        result = parse_log(os.path.join(folder, "pnr.log"))
        met = result["finished"] and result["clocks"] and all(v[1] == "PASS" for v in result["clocks"].values()) \
            and result["hold"] == 0 and globals_complete(result)
        summary.append("seed %d: %s" % (seed, "met" if met else "NOT met"))
        if not result["found"]:
            summary.append("  no log")
            passed[seed] = False
            continue
        if not result["finished"]:
            summary.append("  routing did not finish")
            passed[seed] = False
            continue
        summary.append("  global buffers routed on a global: %d of %d%s" % (
            len(result["globals"]), result["utilisation"].get("DCCA", (0, 0))[0],
            "" if globals_complete(result) else ", NOT all"))
        for clock, (value, verdict, target) in sorted(result["clocks"].items()):
            summary.append("  %-40s %8.2f MHz  %s at %.2f MHz" % (clock, value, verdict, target))
        summary.append("  hold/min violations: %s" % ("not timed" if result["hold"] is None else result["hold"]))
        for source, sink, delay in result["cross"]:
            summary.append("  max delay %s -> %s: %s ns" % (source, sink, delay))
        if seed == committed:
            for kind, (used, total) in sorted(result["utilisation"].items()):
                if used:
                    summary.append("  %-16s %6d / %6d" % (kind, used, total))

        # crossings and bitstream of every routed seed
        crossing = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "crossing_report.py"),
                                   os.path.join(folder, "routed.json"), os.path.join(folder, "routed.sdf"), LPF,
                                   "--out", os.path.join(folder, "crossings.md")], capture_output=True, text=True)
        summary.append("  " + (crossing.stdout.strip().splitlines()[-1] if crossing.stdout.strip()
                               else "crossings: no output"))
        bit = subprocess.run(flow + ["bitstream", "--build", args.build, "--speed", str(args.speed),
                                     "--seed", str(seed)] + options)
        summary.append("  bitstream: %s" % ("packed" if bit.returncode == 0 else "FAILED"))
        passed[seed] = bool(met) and crossing.returncode == 0 and bit.returncode == 0

    folder = os.path.join(args.build, "pnr", "grade%d_seed%d%s" % (args.speed, committed, suffix))
    csv = os.path.join(folder, "placement.csv")
    if os.path.isfile(csv):
        subprocess.run([sys.executable, os.path.join(ROOT, "flow", "draw_placement.py"), csv,
                        os.path.join(folder, "placement.png")])
        with open(os.path.join(folder, "core_spread.md"), "w") as out:
            spread = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "core_spread.py"), csv], stdout=out)
        summary.append("core spread: %s" % ("core_spread.md" if spread.returncode == 0 else "FAILED"))

    # release rule: the committed seed and at least one other, each with every
    # clock and hold met, its crossings within their limits and its bitstream
    others = [seed for seed in args.seeds if seed != committed and passed.get(seed)]
    release = passed.get(committed, False) and bool(others)
    summary.append("release rule (seed %d and one of %s): %s" % (
        committed, ", ".join(str(seed) for seed in args.seeds if seed != committed) or "none",
        "met, with seed%s %s" % ("s" if len(others) > 1 else "", ", ".join(map(str, others))) if release
        else "NOT met"))

    text = "\n".join(summary) + "\n"
    open(os.path.join(args.build, "pnr", "summary_grade%d%s.txt" % (args.speed, suffix)), "w").write(text)
    print(text)
    return 0 if passed.get(committed, False) else 1


if __name__ == "__main__":
    sys.exit(main())
