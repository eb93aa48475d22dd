#!/usr/bin/env python3
"""Build stages: lint, synthesis, packing, place and route, bitstream."""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
LPF = os.path.join(ROOT, "flow", "constraints", "schedule_clust.lpf")
TOP = "schedule_clust_top"
EDGE_CLOCK = os.path.join(ROOT, "rtl", "link", "edge_clock.py")
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
DEVICE = ["--85k", "--package", "CABGA554"]


def read_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                files.append(os.path.join(ROOT, line))
    return files


def rtl_files(rtl_list):
    files = read_list(rtl_list)
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        sys.exit("flow: missing source files: " + " ".join(missing))
    return files


def sim_models():
    folder = os.path.join(ROOT, "sim", "ecp5")
    return sorted(os.path.join(folder, f) for f in os.listdir(folder) if f.endswith(".v"))


def tool_version(tool):
    try:
        result = subprocess.run([tool, "--version"], capture_output=True, text=True)
    except FileNotFoundError:
        sys.exit("flow: tool not found: " + tool)
    return (result.stdout + result.stderr).strip().splitlines()[0] if (result.stdout + result.stderr).strip() else tool


def stamp_of(inputs, command, tool):
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.replace(ROOT, "").encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    # paths inside the checkout count relative to it, so a copy elsewhere reuses the stage
    digest.update(json.dumps(command).replace(ROOT, "").encode())
    digest.update(tool_version(tool).encode())
    return digest.hexdigest()


# A stage is skipped only when its outputs exist and were made from inputs with
# the same content, command and tool version, so that a build folder handed
# over to a fresh checkout is reused only where that is safe.
def run_stage(name, outdir, inputs, outputs, command, tool, log, force=False, env=None):
    os.makedirs(outdir, exist_ok=True)
    stamp_file = os.path.join(outdir, ".stamp")
    stamp = stamp_of(inputs, command, tool)
    if not force and os.path.isfile(stamp_file) and all(os.path.isfile(o) for o in outputs):
        with open(stamp_file) as handle:
            if handle.read().strip() == stamp:
                print("flow: %s is up to date" % name)
                return 0
    if os.path.isfile(stamp_file):
        os.remove(stamp_file)
    print("flow: running %s" % name, flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, TMPDIR="/tmp", **(env or {})))
    if result.returncode == 0 and all(os.path.isfile(o) for o in outputs):
        with open(stamp_file, "w") as handle:
            handle.write(stamp + "\n")
        return 0
    print("flow: %s failed with exit code %d, see %s" % (name, result.returncode, log))
    return result.returncode or 1


def lint(args):
    files = rtl_files(args.rtl)
    command = ["verilator", "--lint-only", "-Wall", "-Wno-MULTITOP", "--top-module", args.top] + sim_models() + files
    outdir = os.path.join(args.build, "lint")
    return run_stage("lint", outdir, files + sim_models(), [], command, "verilator",
                     os.path.join(outdir, "lint.log"), force=True)


def synth(args):
    files = rtl_files(args.rtl)
    outdir = os.path.join(args.build, "synth")
    netlist = os.path.join(outdir, "schedule_clust.json")
    parameters = "chparam -set CORES %d %s; " % (args.cores, args.top) if args.cores else ""
    script = "read_verilog -sv %s; %ssynth_ecp5 -nowidelut -top %s -json %s; tee -o %s stat" % (
        " ".join(files), parameters, args.top, netlist, os.path.join(outdir, "stat.txt"))
    command = ["yosys", "-q", "-p", script]
    return run_stage("synth", outdir, files, [netlist], command, "yosys", os.path.join(outdir, "synth.log"))


def pack(args):
    netlist = os.path.join(args.build, "synth", "schedule_clust.json")
    outdir = os.path.join(args.build, "pack")
    command = ["nextpnr-ecp5"] + DEVICE + ["--speed", str(args.speed), "--json", netlist, "--lpf", args.lpf,
                                           "--pre-pack", EDGE_CLOCK, "--pre-place", EDGE_CLOCK,
                                           "--pack-only", "--log", os.path.join(outdir, "pack.log")]
    return run_stage("pack", outdir, [netlist, args.lpf, EDGE_CLOCK], [os.path.join(outdir, "pack.log")], command,
                     "nextpnr-ecp5", os.path.join(outdir, "pack.out"))


def pnr(args):
    netlist = os.path.join(args.build, "synth", "schedule_clust.json")
    outdir = pnr_folder(args)
    config = os.path.join(outdir, "schedule_clust.config")
    report = os.path.join(outdir, "report.json")
    command = ["nextpnr-ecp5"] + DEVICE + ["--speed", str(args.speed), "--json", netlist, "--lpf", args.lpf,
                                           "--textcfg", config, "--report", report, "--detailed-timing-report",
                                           "--pre-pack", EDGE_CLOCK, "--pre-place", EDGE_CLOCK,
                                           "--placer", args.placer, "--router", router_name(args),
                                           "--threads", str(args.threads), "--seed", str(args.seed),
                                           "--write", os.path.join(outdir, "routed.json"),
                                           "--sdf", os.path.join(outdir, "routed.sdf"),
                                           "--log", os.path.join(outdir, "pnr.log")]
    if args.router == "router2alt":
        command.append("--router2-alt-weights")
    inputs = [netlist, args.lpf, EDGE_CLOCK]
    if args.floorplan:
        command += ["--pre-place", FLOORPLAN]
        inputs.append(FLOORPLAN)
    env = None
    if args.placement_picture:
        command += ["--pre-route", os.path.join(ROOT, "flow", "placement_picture.py")]
        env = {"PLACEMENT_CSV": os.path.join(outdir, "placement.csv")}
    return run_stage("pnr seed %d grade %d%s" % (args.seed, args.speed, " floorplan" if args.floorplan else ""),
                     outdir, inputs,
                     [config, report], command, "nextpnr-ecp5", os.path.join(outdir, "pnr.out"), env=env)


def router_name(args):
    # router2alt is router2 with nextpnr's alternate congestion weights
    return "router2" if args.router == "router2alt" else args.router


def pnr_folder(args):
    suffix = ("_floorplan" if args.floorplan else "") + ("_" + args.router if args.router != "router1" else "")
    return os.path.join(args.build, "pnr", "grade%d_seed%d%s" % (args.speed, args.seed, suffix))


def bitstream(args):
    outdir = pnr_folder(args)
    config = os.path.join(outdir, "schedule_clust.config")
    bit = os.path.join(outdir, "schedule_clust.bit")
    command = ["ecppack", "--compress", config, bit]
    return run_stage("bitstream", outdir + "/pack", [config], [bit], command, "ecppack",
                     os.path.join(outdir, "ecppack.log"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["lint", "synth", "pack", "pnr", "bitstream"])
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "flow", "rtl.f"))
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--speed", type=int, default=8, choices=[7, 8])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--placer", default="static")
    # router2 never converged on a pool of 8 or 12 cores, where router1 finished
    # the 8-core pool, so router1 is the default
    parser.add_argument("--router", default="router1", choices=["router1", "router2", "router2alt"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--placement-picture", action="store_true")
    parser.add_argument("--floorplan", action="store_true",
                        help="fix each core's multipliers and block RAMs in a rectangle of its own")
    parser.add_argument("--cores", type=int, default=0, help="size of the core pool, if not the top's default")
    args = parser.parse_args()
    stages = {"lint": lint, "synth": synth, "pack": pack, "pnr": pnr, "bitstream": bitstream}
    sys.exit(stages[args.stage](args))


if __name__ == "__main__":
    main()
