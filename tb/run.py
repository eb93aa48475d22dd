#!/usr/bin/env python3
"""Build and run one testbench case under Icarus or Verilator."""

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
CASES = ROOT / "tests" / "cases"

# rtl.f is kept by the integration flow; until it exists we fall back to these folders
FALLBACK_RTL = ["rtl/common", "rtl/core", "rtl/decoder"]
FALLBACK_TOP_RTL = ["rtl/common", "rtl/core", "rtl/decoder", "rtl/link", "rtl/event",
                    "rtl/output", "rtl/top", "sim"]

LANE_SOURCES = ["tb/link_sender.v", "tb/link_receiver.v"]

BENCHES = {
    "core": {
        "top": "core_tb",
        "sources": ["tb/core_tb.v"],
        "cases": "core",
        "files": {"in": "in.hex", "expect": "expect.hex"},
        "optional": {},
        "plusargs": [],
        "rtl": True,
    },
    "core_reset": {
        "top": "core_tb",
        "sources": ["tb/core_tb.v"],
        "cases": "core",
        "files": {"in": "in.hex", "expect": "expect.hex"},
        "optional": {},
        "plusargs": ["+reset_test=1"],
        "rtl": True,
    },
    "decoder": {
        "top": "decoder_tb",
        "sources": ["tb/decoder_tb.v"],
        "cases": "decoder",
        "files": {"in": "in.hex", "expect": "expect.hex", "counts": "counts.txt"},
        "optional": {"control": "control.txt"},
        "plusargs": [],
        "rtl": True,
    },
    "loopback": {
        "top": "lane_loopback_tb",
        "sources": ["tb/lane_loopback_tb.v"] + LANE_SOURCES,
        "cases": "loopback",
        "files": {"control": "control.txt"},
        "optional": {},
        "plusargs": [],
        "rtl": False,
    },
    "top": {
        "top": "top_tb",
        "sources": ["tb/top_tb.v", "tb/rgmii_host.v"] + LANE_SOURCES,
        "cases": "top",
        "files": {"link0": "link0.hex", "link1": "link1.hex", "link2": "link2.hex",
                  "link3": "link3.hex", "expect": "expect.txt"},
        "optional": {"control": "control.txt"},
        "plusargs": [],
        "rtl": True,
        "checker": "tests/check_top.py",
    },
}


def read_file_list(path):
    files = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            files.append(line)
    return files


def rtl_files(bench, rtl_list):
    if rtl_list:
        return [str(Path(p).resolve()) for p in read_file_list(Path(rtl_list))], []
    listed = ROOT / "flow" / "rtl.f"
    if listed.exists():
        files = [str(ROOT / p) for p in read_file_list(listed)]
        # rtl.f lists synthesizable sources, so the primitive models are added here
        if bench == "top":
            files += [str(p) for p in sorted((ROOT / "sim").rglob("*.v")) if str(p) not in files]
        return files, []
    folders = FALLBACK_TOP_RTL if bench == "top" else FALLBACK_RTL
    files = []
    for folder in folders:
        files += sorted(str(p) for p in (ROOT / folder).rglob("*.v"))
    note = "note: flow/rtl.f not found, using every .v file under " + ", ".join(folders)
    return files, [note]


def module_count(case_dir):
    try:
        lines = (case_dir / "in.hex").read_text().splitlines()
    except OSError:
        return 0
    return sum(1 for line in lines if line.startswith("1")) // 2


def list_cases(bench):
    folder = CASES / BENCHES[bench]["cases"]
    if not folder.is_dir():
        return []
    cases = sorted(p.name for p in folder.iterdir() if p.is_dir())
    # a reset in mid-module needs a module before it and one after it
    if bench == "core_reset":
        cases = [c for c in cases if module_count(folder / c) >= 3]
    return cases


def run_logged(command, log, timeout, cwd=None):
    with open(log, "a") as out:
        out.write("$ " + " ".join(command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired as error:
            text = error.stdout or ""
            if isinstance(text, bytes):
                text = text.decode(errors="replace")
            out.write(text + "\ntime-out after %d s\n" % timeout)
            return None, text
        out.write(result.stdout)
    return result.returncode, result.stdout


def build(bench, sim, sources, log):
    spec = BENCHES[bench]
    digest = hashlib.sha1()
    for path in sources:
        digest.update(path.encode())
        try:
            digest.update(str(os.stat(path).st_mtime_ns).encode())
        except OSError:
            digest.update(b"missing")
    tag = digest.hexdigest()[:12]
    folder = BUILD / sim / ("%s_%s" % (spec["top"], tag))
    folder.mkdir(parents=True, exist_ok=True)

    # cases of one bench run side by side in CI, so only one of them builds
    with open(folder / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(spec, sim, sources, log, folder)


def build_locked(spec, sim, sources, log, folder):
    include = ["-I" + str(ROOT / "tb")]

    if sim == "icarus":
        image = folder / (spec["top"] + ".vvp")
        if not image.exists():
            code, _ = run_logged(["iverilog", "-g2012", "-s", spec["top"], "-o", str(image)]
                                 + include + sources, log, 600)
            if code != 0:
                image.unlink(missing_ok=True)
                return None
        return ["vvp", "-n", str(image)]

    binary = folder / ("V" + spec["top"])
    if not binary.exists():
        code, _ = run_logged(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
                              "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                              "--x-assign", "unique", "--top-module", spec["top"],
                              "-Mdir", str(folder)] + include + sources, log, 1800)
        if code != 0 or not binary.exists():
            return None
    return [str(binary)]


def run_case(bench, case, sim, seed, rtl_list, extra):
    spec = BENCHES[bench]
    case_dir = CASES / spec["cases"] / case
    label = "%s %s (%s, seed %d)" % (bench, case, sim, seed)
    BUILD.mkdir(parents=True, exist_ok=True)
    run_dir = BUILD / "runs" / ("%s_%s_%s" % (bench, case, sim))
    run_dir.mkdir(parents=True, exist_ok=True)
    for stale in run_dir.iterdir():
        if stale.is_file():
            stale.unlink()
    log = run_dir / "run.log"
    log.write_text("")

    # a hand case can take its stimulus and expectation from another case and add controls
    source_dir = case_dir
    base = case_dir / "base.txt"
    if base.is_file():
        source_dir = CASES / spec["cases"] / base.read_text().split()[0]

    def case_file(name):
        return case_dir / name if (case_dir / name).is_file() else source_dir / name

    missing = [name for name in spec["files"].values() if not case_file(name).is_file()]
    if missing:
        print("FAIL %s: missing %s in %s" % (label, ", ".join(missing), case_dir))
        return False

    sources = [str(ROOT / p) for p in spec["sources"]]
    if spec["rtl"]:
        files, notes = rtl_files(bench, rtl_list)
        for note in notes:
            print(note)
        if not files:
            print("FAIL %s: no RTL files found" % label)
            return False
        sources += files

    command = build(bench, sim, sources, log)
    if command is None:
        print("FAIL %s: build failed, see %s" % (label, log))
        return False

    plusargs = ["+case=" + case, "+seed=%d" % seed]
    for key, name in spec["files"].items():
        plusargs.append("+%s=%s" % (key, case_file(name)))
    for key, name in spec["optional"].items():
        if (case_dir / name).is_file():
            plusargs.append("+%s=%s" % (key, case_dir / name))
    plusargs += spec["plusargs"] + extra
    if sim == "verilator":
        plusargs += ["+verilator+seed+%d" % seed, "+verilator+rand+reset+2"]

    code, output = run_logged(command + plusargs, log, 1800, cwd=run_dir)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("PASS", "FAIL", "ERROR", "WARNING", "INFO", "note")):
            print(line)
    passed = (code == 0 and any(l.startswith("PASS") for l in lines)
              and not any(l.startswith("FAIL") for l in lines))
    if code is None:
        print("FAIL %s: simulator time-out" % label)
        return False
    if not lines:
        print("FAIL %s: no output" % label)
        return False

    if passed and spec.get("checker"):
        checker = [sys.executable, str(ROOT / spec["checker"]), "--expect",
                   str(case_file(spec["files"]["expect"])), "--capture-dir", str(run_dir),
                   "--name", case, "--link-dir", str(case_file("link0.hex").parent)]
        if (case_dir / "control.txt").is_file():
            checker += ["--control", str(case_dir / "control.txt")]
        code, output = run_logged(checker, log, 600)
        for line in output.splitlines():
            print(line)
        passed = code == 0

    print("%s %s" % ("PASS" if passed else "FAIL", label))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", nargs="?", choices=sorted(BENCHES))
    parser.add_argument("case", nargs="?")
    parser.add_argument("--sim", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="list the cases of every bench")
    parser.add_argument("--all", action="store_true", help="run every case of the bench")
    parser.add_argument("--rtl-list", help="file list to use instead of flow/rtl.f")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for the simulator, for example +dump=1")
    args = parser.parse_args()

    if args.list:
        for bench in sorted(BENCHES):
            for case in list_cases(bench):
                print("%s %s" % (bench, case))
        return 0

    if not args.bench:
        parser.error("a bench is required")
    if args.all:
        cases = list_cases(args.bench)
    elif args.case:
        cases = [args.case]
    else:
        parser.error("a case or --all is required")
    if not cases:
        print("FAIL %s: no cases" % args.bench)
        return 1

    passed = failed = 0
    for case in cases:
        if run_case(args.bench, case, args.sim, args.seed, args.rtl_list, args.plusarg):
            passed += 1
        else:
            failed += 1
    if len(cases) > 1:
        print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
