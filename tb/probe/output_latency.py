#!/usr/bin/env python3
"""Time each module copy from its block-list command to its first bit at the output pins."""

import argparse
import sys
from pathlib import Path

SYNC_WORD = 0xF1AC3B5D

# The receiver stamps a word at the edge of the forwarded clock that samples
# its last bit time. That clock sits a quarter bit after the data, so the first
# bit time started three bit times and a quarter before the stamp.
BIT_NS = 2.5
STAMP_TO_FIRST_BIT_NS = 3 * BIT_NS + BIT_NS / 2


def read_probe(path):
    commands = {0: [], 1: []}
    blocks = {0: [], 1: []}
    issues = {0: [], 1: []}
    lost = {0: [], 1: []}
    phase = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind, link = fields[0], int(fields[1])
        if kind == "command":
            commands[link].append((int(fields[2], 16), float(fields[3])))
        elif kind == "blocks":
            blocks[link].append(float(fields[2]))
        elif kind == "issue":
            issues[link].append(float(fields[2]))
        elif kind == "lost":
            lost[link].append(float(fields[2]))
        elif kind == "phase":
            phase[link] = (float(fields[2]), float(fields[3]))
    return commands, blocks, issues, lost, phase


def read_capture(path):
    words = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            words.append((int(fields[0], 16), float(fields[1])))
    return words


def walk_link(link, commands, blocks, issues, words):
    """Match the link's commands against its captured words, in order."""
    copies = []
    position = 0
    pending_count = None
    header_stamp = None
    header_written = None
    idle = False
    block_index = 0
    issue_index = 0
    for command, written in commands:
        code = command >> 32
        data = command & 0xFFFFFFFF
        if code == 0:
            pending_count = None
            if data == SYNC_WORD:
                continue
            if position >= len(words) or words[position][0] != data:
                found = "%08x" % words[position][0] if position < len(words) else "nothing"
                raise ValueError("link %d: send %08x written at %.3f ns, captured %s"
                                 % (link, data, written, found))
            if data >> 28 == 0b1001:
                header_stamp = words[position][1]
                header_written = written
                # idle: the word before the header had left before the header was written
                idle = position == 0 or words[position - 1][1] < written
            position += 1
        elif code == 1:
            pending_count = min((data >> 18) & 0x1FF, 256)
        elif code == 2 and pending_count is not None:
            blocks_time = blocks[link][block_index] if block_index < len(blocks[link]) else None
            block_index += 1
            if pending_count > 0:
                if position + pending_count > len(words):
                    raise ValueError("link %d: copy of %d words written at %.3f ns, %d captured"
                                     % (link, pending_count, written, len(words) - position))
                issue_time = issues[link][issue_index] if issue_index < len(issues[link]) else None
                issue_index += 1
                copies.append({
                    "list": written,
                    "blocks": blocks_time,
                    "issue": issue_time,
                    "first_bit": words[position][1] - STAMP_TO_FIRST_BIT_NS,
                    "header_bit": None if header_stamp is None else header_stamp - STAMP_TO_FIRST_BIT_NS,
                    "count": pending_count,
                    "idle": header_written is not None and idle,
                })
                position += pending_count
            pending_count = None
            header_stamp = None
            header_written = None
    if position != len(words):
        raise ValueError("link %d: %d captured words left over" % (link, len(words) - position))
    return copies


def spread(values):
    values = [v for v in values if v is not None]
    if not values:
        return "-"
    return "%.1f to %.1f" % (min(values), max(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", type=Path, help="run folder of tb/run.py top <case>")
    args = parser.parse_args()

    probe = args.run_dir / "output_latency.txt"
    if not probe.is_file():
        print("FAIL %s is missing; build the bench with tb/probe/output_latency_probe.v" % probe)
        return 1
    commands, blocks, issues, lost, phase = read_probe(probe)

    failed = False
    for link in (0, 1):
        capture = args.run_dir / ("capture_tx%d.txt" % link)
        if not capture.is_file():
            print("FAIL %s is missing" % capture)
            return 1
        try:
            copies = walk_link(link, commands[link], blocks, issues, read_capture(capture))
        except ValueError as error:
            print("FAIL %s" % error)
            failed = True
            continue
        if not copies:
            print("link %d: no copies" % link)
            continue

        idle = [c for c in copies if c["idle"]]
        print("link %d: %d copies, %d of them onto an idle link" % (link, len(copies), len(idle)))
        for label, chosen in (("idle link", idle), ("every copy", copies)):
            print("  %s" % label)
            rows = [
                ("list write to block-list pop",
                 [c["blocks"] - c["list"] for c in chosen if c["blocks"] is not None]),
                ("block-list pop to first read issued",
                 [c["issue"] - c["blocks"] for c in chosen
                  if c["issue"] is not None and c["blocks"] is not None]),
                ("first read issued to first bit at the pins",
                 [c["first_bit"] - c["issue"] for c in chosen if c["issue"] is not None]),
                ("list write to first bit at the pins",
                 [c["first_bit"] - c["list"] for c in chosen]),
                ("module header to first cluster, first bits",
                 [c["first_bit"] - c["header_bit"] for c in chosen if c["header_bit"] is not None]),
            ]
            for row, values in rows:
                print("    %-48s %s ns" % (row, spread(values)))
        if link in phase:
            print("  %-50s %.1f to %.1f ns" % ("phase FIFO write to word register, every word", *phase[link]))

        # read_lost is set by the edge that ends the issue cycle, so the probe
        # logs it one out cycle after the issue
        lost_at = {round(t, 1) for t in lost[link]}
        replayed = [c for c in copies
                    if c["issue"] is not None and round(c["issue"] + 10.0, 1) in lost_at]
        print("  %-50s %d" % ("copies whose first read lost and was replayed", len(replayed)))
        for copy in replayed:
            print("    list written at %.3f ns, first read to first bit %.1f ns"
                  % (copy["list"], copy["first_bit"] - copy["issue"]))
        last = copies[-1]
        print("  last copy: %d words, list written at %.3f ns, first bit at %.3f ns, %.1f ns later"
              % (last["count"], last["list"], last["first_bit"], last["first_bit"] - last["list"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
