#!/usr/bin/env python3
"""Run every CI check side by side and end with the line 'N passed, N failed'."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def checks(quick):
    table = []

    # synthesis of the whole design starts first, it takes longest
    table.append(("synth+pack", "python3 flow/flow.py synth --build build/ci && "
                                "python3 flow/check_synth_log.py build/ci/synth && "
                                "python3 flow/flow.py pack --build build/ci", 3000))
    table.append(("lint", "python3 flow/flow.py lint --build build/ci", 600))
    table.append(("constraints", "python3 flow/check_constraints.py", 120))
    table.append(("model", "python3 -m unittest discover -s tests/model -t .", 900))

    # unit benches
    table.append(("unit cells and link_rx", "BUILD_DIR=build/ci/unit sh tests/unit/run.sh", 900))
    table.append(("unit control_port", "BUILD_DIR=build/ci/unit_control sh tests/unit/run_control.sh", 900))
    table.append(("unit event_unit", "python3 tb/event/run.py --sim verilator", 900))
    table.append(("unit output_path", "BUILD_DIR=build/ci/unit_output sh tests/unit/run_output.sh verilator", 900))
    table.append(("four-state top smoke", "BUILD_DIR=build/ci/four_state sh tests/unit/run_four_state.sh smoke", 900))
    listed = subprocess.run([sys.executable, "tb/run.py", "--list"], cwd=ROOT, capture_output=True, text=True)
    pairs = [line.split() for line in listed.stdout.splitlines() if len(line.split()) == 2]
    if listed.returncode or not pairs:
        table.append(("testbench list", "python3 tb/run.py --list && false", 60))
    for bench in ("core", "core_reset", "decoder", "loopback", "top"):
        found = [case for name, case in pairs if name == bench]
        if not found:
            table.append(("%s cases" % bench, "echo 'no %s cases listed' && false" % bench, 10))
        # Icarus runs the top level about thirty times slower than Verilator,
        # so the top cases run in Verilator and the unit cases in both.
        simulators = ["verilator"] if bench == "top" else ["icarus"]
        for case in found:
            for simulator in simulators:
                table.append(("%s %s %s" % (bench, case, simulator),
                              "python3 tb/run.py %s %s --sim %s" % (bench, case, simulator), 1800))
        if bench == "top" and "smoke" in found:
            table.append(("top smoke icarus", "python3 tb/run.py top smoke --sim icarus", 2400))
        if found and bench != "top" and not quick:
            table.append(("%s %s verilator" % (bench, found[0]),
                          "python3 tb/run.py %s %s --sim verilator" % (bench, found[0]), 1200))

    # planted faults
    table.append(("planted faults", "python3 flow/mutate.py check", 3600))
    return table


def known_misses():
    """Checks that fail for a known reason, as listed in tests/known_misses.txt."""
    misses = {}
    path = os.path.join(ROOT, "tests", "known_misses.txt")
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition("|")
            misses[name.strip()] = reason.strip()
    return misses


def run(check):
    name, command, timeout = check
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, TMPDIR="/tmp"))
        ok = result.returncode == 0
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        ok = False
        output = "timed out after %d s\n%s" % (timeout, (error.stdout or b"").decode(errors="replace")[-3000:])
    return name, ok, time.time() - start, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=max(1, min(12, (os.cpu_count() or 2) - 1)))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    table = [c for c in checks(args.quick) if args.only in c[0]]
    os.makedirs(os.path.join(ROOT, "build", "ci"), exist_ok=True)
    log_dir = os.path.join(ROOT, "build", "ci", "logs")
    os.makedirs(log_dir, exist_ok=True)
    misses = known_misses()
    passed = failed = known = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, check) for check in table]
        for future in concurrent.futures.as_completed(futures):
            name, ok, seconds, output = future.result()
            log = os.path.join(log_dir, name.replace(" ", "_").replace("/", "_") + ".log")
            with open(log, "w") as handle:
                handle.write(output)
            if name in misses:
                # A known miss must still fail, so that a fix is noticed and
                # the entry is taken out of the list.
                if ok:
                    print("FAIL %s passed but is listed as a known miss (%.0f s)" % (name, seconds), flush=True)
                    failed += 1
                else:
                    print("KNOWN MISS %s: %s (%.0f s)" % (name, misses[name], seconds), flush=True)
                    known += 1
                continue
            print("%s %s (%.0f s)" % ("PASS" if ok else "FAIL", name, seconds), flush=True)
            if not ok:
                tail = output.strip().splitlines()[-15:]
                for line in tail:
                    print("    " + line)
                failed += 1
            else:
                passed += 1
    unrun = [name for name in misses if name not in [check[0] for check in table] and not args.only]
    for name in unrun:
        print("FAIL known miss %s is not among the checks" % name)
        failed += 1
    if known:
        print("%d known misses, listed in tests/known_misses.txt" % known)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
