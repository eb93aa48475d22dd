#!/usr/bin/env python3
"""Fail on a synthesis run that inferred a latch, logged an error or left no cell count."""
import os
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_synth_log.py <synth folder>")
    folder = sys.argv[1]
    try:
        log = open(os.path.join(folder, "synth.log")).read()
        stat = open(os.path.join(folder, "stat.txt")).read()
    except OSError as error:
        print("FAIL synthesis check: %s" % error)
        return 1

    failures = ["latch inferred: %s" % signal
                for signal in re.findall(r"Latch inferred for signal `([^']+)'", log)]
    failures += re.findall(r"^ERROR:.*$", log, re.MULTILINE)
    luts = re.search(r"^\s+(\d+)\s+LUT4\s*$", stat, re.MULTILINE)
    if not luts:
        failures.append("no LUT4 count in stat.txt")
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS synthesis: no latch, no error, %s LUT4" % luts.group(1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
