#!/usr/bin/env python3
"""Build the event unit testbench and run its cases."""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

CASES = [
    "normal_events",
    "copy_returns_read_blocks",
    "pool_of_twelve",
    "skip_and_jump",
    "one_wrong_header",
    "upset_at_window_edge",
    "link_loss_and_return",
    "trailing_link_rejoins",
    "silent_member",
    "restored_header_in_restart",
    "header_far_behind",
    "reserve_core_kept",
    "two_links_one_core",
    "pair_within_budget",
    "reserve_counted_across_pipeline",
    "no_starvation_from_reserve_count",
    "push_against_pop",
    "stale_free_entry_after_output_reset",
    "link_loss_under_full_pool",
    "core_reset_in_traffic",
    "output_reset_in_traffic",
    "full_pool_later_modules",
    "down_with_header_in_slice",
    "header_taken_before_down",
    "hits_in_slice_at_down",
]

UNIT = ["event_table.v", "event_dispatch.v", "event_merger.v", "event_slice.v", "event_unit.v"]


def build(sim, rtl, folder):
    sources = [str(ROOT / "tb" / "event" / "event_tb.v")] + [str(rtl / name) for name in UNIT]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return None, "missing " + " ".join(missing)
    tool = "iverilog" if sim == "icarus" else "verilator"
    if shutil.which(tool) is None:
        return None, tool + " not found"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "build.log"
    if sim == "icarus":
        image = folder / "event_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "event_tb", "-o", str(image)] + sources
        run = ["vvp", "-n", str(image)]
    else:
        image = folder / "obj" / "Vevent_tb"
        # stimulus loops are kept rolled, or the C++ of the inlined tasks grows huge
        command = ["verilator", "--binary", "--timing", "--unroll-count", "4", "-j", "2", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "event_tb", "-Mdir", str(folder / "obj")] + sources
        run = [str(image)]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.exists():
        return None, "build failed, see " + str(log)
    return run, ""


def run_case(run, case, seed, extra, folder, timeout):
    log = folder / (case + ".log")
    try:
        result = subprocess.run(run + ["+case=" + case, "+seed=%d" % seed] + extra, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=folder)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += "\ntime-out after %d s\n" % timeout
        code = None
    log.write_text(text)
    lines = text.splitlines()
    passed = (code == 0 and ("PASS " + case) in lines
              and not any(line.startswith(("FAIL", "ERROR")) for line in lines))
    details = [line for line in lines if line.startswith(("ERROR", "FAIL", "INFO"))]
    if code is None:
        details.append("time-out after %d s" % timeout)
    elif not lines:
        details.append("no output")
    return passed, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to run, every case if none")
    parser.add_argument("--sim", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "event"), help="folder with the event unit sources")
    parser.add_argument("--build", default=str(ROOT / "build" / "tb" / "event"), help="build and log folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, for example +trace")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        print("\n".join(CASES))
        return 0
    unknown = [case for case in args.cases if case not in CASES]
    if unknown:
        print("FAIL event: no such case " + " ".join(unknown))
        return 1
    cases = args.cases or CASES

    folder = Path(args.build).resolve() / args.sim
    run, reason = build(args.sim, Path(args.rtl).resolve(), folder)
    if run is None:
        print("FAIL event (%s): %s" % (args.sim, reason))
        return 1

    timeout = 3600 if args.sim == "icarus" else 600
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda case: run_case(run, case, args.seed, args.plusarg, folder, timeout), cases))

    failed = 0
    for case, (passed, details) in zip(cases, results):
        for line in details:
            print("  " + line)
        print("%s event %s (%s, seed %d)" % ("PASS" if passed else "FAIL", case, args.sim, args.seed))
        failed += 0 if passed else 1
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
