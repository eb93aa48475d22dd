#!/usr/bin/env python3
"""Line coverage of the synthesizable RTL over the top-level cases, in Verilator."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "top"
BENCH = ["tb/top_tb.v", "tb/rgmii_host.v", "tb/link_sender.v", "tb/link_receiver.v"]
CASE_FILES = {"link0": "link0.hex", "link1": "link1.hex", "link2": "link2.hex",
              "link3": "link3.hex", "expect": "expect.txt"}


def read_list(path):
    files = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            files.append(line)
    return files


def build(rtl, folder):
    binary = folder / "obj" / "Vtop_tb"
    models = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim").rglob("*.v"))
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", "4", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "top_tb", "-Mdir", str(folder / "obj"), "-I" + str(ROOT / "tb")]
    command += BENCH + rtl + models

    # the build is reused only for the same command, sources and simulator
    digest = hashlib.sha256(" ".join(command).encode())
    for path in BENCH + rtl + models:
        digest.update((ROOT / path).read_bytes())
    digest.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    stamp = folder / "build.stamp"
    if binary.exists() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    stamp.unlink(missing_ok=True)

    log = folder / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        sys.exit("FAIL coverage: Verilator build failed, see %s" % log)
    stamp.write_text(digest.hexdigest())
    return binary


def run_case(binary, case, folder, seed):
    case_dir = CASES / case
    source_dir = case_dir
    if (case_dir / "base.txt").is_file():
        source_dir = CASES / (case_dir / "base.txt").read_text().split()[0]

    def case_file(name):
        return case_dir / name if (case_dir / name).is_file() else source_dir / name

    run_dir = folder / "runs" / case
    run_dir.mkdir(parents=True, exist_ok=True)
    data = run_dir / "coverage.dat"
    data.unlink(missing_ok=True)
    missing = [name for name in CASE_FILES.values() if not case_file(name).is_file()]
    if missing:
        return case, "missing " + ", ".join(missing), None

    plusargs = ["+case=" + case, "+seed=%d" % seed,
                "+verilator+seed+%d" % seed, "+verilator+rand+reset+2",
                "+verilator+coverage+file+" + str(data)]
    plusargs += ["+%s=%s" % (key, case_file(name)) for key, name in CASE_FILES.items()]
    if (case_dir / "control.txt").is_file():
        plusargs.append("+control=%s" % (case_dir / "control.txt"))
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=run_dir, capture_output=True,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return case, "simulator time-out", None
    (run_dir / "run.log").write_text(result.stdout + result.stderr)
    if not data.is_file():
        return case, "no coverage written (exit %d)" % result.returncode, None

    verdict = "bench failed"
    if any(line.startswith("PASS top_tb") for line in result.stdout.splitlines()):
        checker = subprocess.run([sys.executable, str(ROOT / "tests" / "check_top.py"), "--expect",
                                  str(case_file("expect.txt")), "--capture-dir", str(run_dir),
                                  "--name", case], capture_output=True, text=True)
        verdict = "passed" if checker.returncode == 0 else "checker failed"
    return case, verdict, data


def parse_info(path):
    """Per source file, the hit count of every line that carries a coverage point."""
    lines = {}
    current = None
    for text in path.read_text().splitlines():
        if text.startswith("SF:"):
            current = lines.setdefault(os.path.realpath(text[3:]), {})
        elif text.startswith("DA:") and current is not None:
            number, count = text[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(count))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--rtl", default=str(ROOT / "flow" / "rtl.f"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum", type=float, default=90.0, help="line coverage to pass, in percent")
    parser.add_argument("--case", action="append", default=[], help="run only these top cases")
    parser.add_argument("--worst", type=int, default=8, help="files whose uncovered lines are listed")
    args = parser.parse_args()

    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    rtl = read_list(Path(args.rtl))
    missing = [path for path in rtl if not (ROOT / path).is_file()]
    if not rtl or missing:
        print("FAIL coverage: RTL list empty or files missing: %s" % " ".join(missing))
        return 1
    cases = args.case or sorted(p.name for p in CASES.iterdir() if p.is_dir())
    if not cases:
        print("FAIL coverage: no top cases")
        return 1

    binary = build(rtl, folder)

    # cases
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, binary, case, folder, args.seed) for case in cases]
        for future in concurrent.futures.as_completed(futures):
            case, verdict, data = future.result()
            print("%-28s %s" % (case, verdict), flush=True)
            results.append((case, verdict, data))
    unrun = sorted(case for case, _, data in results if data is None)
    failed = sorted(case for case, verdict, data in results if data is not None and verdict != "passed")

    # merge and annotate
    datas = [str(data) for _, _, data in sorted(results) if data is not None]
    if not datas:
        print("FAIL coverage: no case wrote coverage")
        return 1
    merged = folder / "merged.dat"
    info = folder / "merged.info"
    annotated = folder / "annotated"
    for command in (["verilator_coverage", "--write", str(merged)] + datas,
                    ["verilator_coverage", "--write-info", str(info), str(merged)],
                    ["verilator_coverage", "--annotate", str(annotated), "--annotate-min", "1",
                     str(merged)]):
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("FAIL coverage: %s failed" % command[:2])
            return 1

    # per-file figures over the RTL list only
    hits = parse_info(info)
    rows = []
    for path in rtl:
        counts = hits.get(os.path.realpath(ROOT / path))
        if counts is None:
            rows.append((path, 0, 0, []))
            continue
        uncovered = sorted(number for number, count in counts.items() if count == 0)
        rows.append((path, len(counts) - len(uncovered), len(counts), uncovered))

    total_hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    print()
    print("%-44s %7s %7s %7s" % ("file", "covered", "lines", "percent"))
    for path, hit, count, _ in rows:
        percent = "%.1f" % (100.0 * hit / count) if count else "none"
        print("%-44s %7d %7d %7s" % (path, hit, count, percent))
    figure = 100.0 * total_hit / total if total else 0.0
    print("%-44s %7d %7d %7.1f" % ("total", total_hit, total, figure))

    print()
    folders = {}
    for path, hit, count, _ in rows:
        folder_hit, folder_count = folders.get(os.path.dirname(path), (0, 0))
        folders[os.path.dirname(path)] = (folder_hit + hit, folder_count + count)
    for name, (hit, count) in folders.items():
        if count:
            print("%-44s %7d %7d %7.1f" % (name, hit, count, 100.0 * hit / count))

    # uncovered lines of the worst files, by count
    report = folder / "uncovered.txt"
    with open(report, "w") as out:
        for path, hit, count, uncovered in sorted(rows, key=lambda row: -len(row[3])):
            if uncovered:
                out.write("%s: %s\n" % (path, " ".join(str(n) for n in uncovered)))
    print()
    print("most uncovered lines (all in %s, annotated sources in %s):" % (report, annotated))
    for path, hit, count, uncovered in sorted(rows, key=lambda row: -len(row[3]))[:args.worst]:
        print("  %-42s %4d uncovered" % (path, len(uncovered)))

    # A file of instances only has no lines to cover.
    empty = [path for path, _, count, _ in rows if count == 0]
    status = 0
    if empty:
        print("note: no coverage points in %s" % " ".join(empty))
    if unrun:
        print("FAIL coverage: cases that did not run: %s" % " ".join(unrun))
        status = 1
    if failed:
        print("note: counted, but failing their checks: %s" % " ".join(failed))
    if figure < args.minimum:
        print("FAIL coverage: %.1f %% of RTL lines covered over %d top cases, below %.1f %%"
              % (figure, len(datas), args.minimum))
        return 1
    if status == 0:
        print("PASS coverage: %.1f %% of RTL lines covered over %d top cases" % (figure, len(datas)))
    return status


if __name__ == "__main__":
    sys.exit(main())
