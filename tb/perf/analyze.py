#!/usr/bin/env python3
"""Figures and checks of a full-rate run from the bench's logs."""

import argparse
import collections
import os
import re
import sys

SYNC = 0xF1AC3B5D
CORE_NS = 12.5
OUT_WORD_NS = 10.0
LATENCY_BAR_NS = 50000.0
CAPACITY_GATE = 192.0
WINDOW_NS = 10000.0
DEPTHS = {"crossing": 512, "command": 16, "free": 16, "phase": 8}
LINK_PULSES = ("written", "sync", "lock", "lock_lost", "misaligned_sync", "sync_gap", "fifo_drop",
               "discarded")
DECODER_PULSES = ("malformed", "out_of_order", "overflow_drop", "restored", "mismatched",
                  "context_drop", "down_drop")
# link states of the dispatch monitor, by the bench's class number, in table order
LINK_STATES = ((0, "hit moved"), (1, "descriptors and end"), (2, "gap in the hits"), (3, "commit"),
               (4, "header settling"), (5, "wish register"), (6, "picked in S0"),
               (7, "another link picked"), (8, "request in S1 to S3"), (9, "no core free"),
               (10, "blocks short"), (11, "queue budget"), (12, "last reserve core kept"),
               (20, "no reserve core left to queue behind"), (13, "core taken by the request ahead"),
               (14, "header not wanted"), (15, "event item at the engine"),
               (16, "decoder entry not yet out"), (17, "module still arriving"),
               (18, "crossing FIFO empty"), (19, "other"))
WAITING = (9, 10, 11, 12, 13, 20)
STATE_GROUPS = (("moving hits", (0,)), ("per-module steps", (1, 2, 3, 4, 5, 6, 7, 8)),
                ("waiting for a core", WAITING), ("event items", (14, 15, 19)),
                ("decoder has nothing", (16, 17, 18)))
POOL_STATES = ("receiving a module with nothing else to do", "clustering or holding a result",
               "idle, reserve core", "idle, fewer than 8 free blocks")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def data_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split("//", 1)[0].split()
            if line:
                yield line


def read_summary(path):
    summary = {}
    for parts in data_lines(path):
        summary.setdefault(parts[0], []).append(parts[1:])
    return summary


def read_case(folder):
    modules = [(int(p[0]), int(p[1]), int(p[2], 16), int(p[3]), int(p[4]), int(p[5]))
               for p in data_lines(os.path.join(folder, "modules.txt"))]
    model = {}
    for name in os.listdir(folder):
        found = re.fullmatch(r"model_timing_(\d+)\.txt", name)
        if found:
            model[int(found.group(1))] = {int(parts[1]): float(parts[5])
                                          for parts in data_lines(os.path.join(folder, name))
                                          if parts[0] == "event"}
    with open(os.path.join(folder, "modules.txt")) as handle:
        mix = "isolated" if "--mix isolated" in handle.readline() else "mix"
    words_in = []
    for link in range(4):
        words_in.append(sum(1 for p in data_lines(os.path.join(folder, f"link{link}.hex"))
                            if int(p[0], 16) != SYNC))
    return modules, model, words_in, mix


def read_senders(path):
    headers = collections.defaultdict(dict)
    last_hit = collections.defaultdict(dict)
    for parts in data_lines(path):
        event = int(parts[2], 16)
        if parts[0] == "header":
            headers[event][int(parts[1])] = float(parts[3])
        elif parts[0] == "trailer":
            last_hit[event][int(parts[1])] = float(parts[4])
    return headers, last_hit


def read_cores(path):
    """Per done handshake: core, time, hits, descriptor and cycle count."""
    inputs = collections.defaultdict(collections.deque)
    done = []
    unmatched = 0
    for parts in data_lines(path):
        core = int(parts[1])
        if parts[0] == "in":
            inputs[core].append((float(parts[2]), int(parts[3], 16)))
        elif parts[0] == "done":
            if not inputs[core]:
                unmatched += 1
                continue
            in_ns, desc0 = inputs[core].popleft()
            done.append({"core": core, "in_ns": in_ns, "done_ns": float(parts[2]),
                         "hits": desc0 & 0x1FF, "desc": int(parts[3], 16),
                         "cycles": int(parts[4])})
    left = sum(len(queue) for queue in inputs.values())
    return done, unmatched, left


def read_capture(path):
    words = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts:
                words.append((int(parts[0], 16), float(parts[1])))
    return words


def output_events(words):
    """Per event on one link: header time, last cluster time and trailer time."""
    events = {}
    current = None
    for word, time_ns in words:
        kind = word >> 28
        if kind == 0x8:
            current = word & 0xFFFFFF
            events[current] = {"header": time_ns, "cluster": None, "trailer": None}
        elif current is None:
            continue
        elif word >> 31 == 0:
            events[current]["cluster"] = time_ns
        elif kind == 0xB:
            events[current]["trailer"] = time_ns
            current = None
    return events


def occupancy(words):
    if not words:
        return 0.0, 0.0
    first, last = words[0][1], words[-1][1]
    average = len(words) / ((last - first) / OUT_WORD_NS + 1)
    windows = collections.Counter(int((time_ns - first) // WINDOW_NS) for _, time_ns in words)
    full = [count for index, count in windows.items()
            if first + (index + 1) * WINDOW_NS <= last]
    peak = max(full) / (WINDOW_NS / OUT_WORD_NS) if full else average
    return average, peak


def table(rows, header):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def dispatch_stalls(path):
    """Tables of the dispatch monitor, for information only."""
    out = ["\n## Dispatch stalls\n"]
    if not os.path.exists(path):
        return out + ["No dispatch monitor log in this run."]
    cycles = {}
    idle = {}
    pool = {}
    inputs = {}
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for parts in data_lines(path):
        values = [int(v) for v in parts[1:]]
        if parts[0] == "cycles":
            cycles[values[0]], idle[values[0]] = values[1], values[2]
        elif parts[0] == "pool":
            pool[values[0]] = values[1:]
        elif parts[0] == "input":
            inputs[(values[0], values[1])] = values[2:]
        elif parts[0] == "class":
            counts[(values[0], values[1], values[2])] = values[3:]

    # phase 0 runs up to the first crossing FIFO drop, phase 1 after it
    spans = [("before the first crossing FIFO drop", (0,)), ("whole run", (0, 1))]
    if not cycles.get(1):
        spans = [("whole run, no crossing FIFO drop", (0,))]
    for title, phases in spans:
        total = sum(cycles.get(p, 0) for p in phases)
        if not total:
            continue
        out.append(f"{title[0].upper()}{title[1:]}: {total} core cycles, "
                   f"{sum(idle[p] for p in phases) / total:.2f} idle cores on average\n")

        def link_sum(link, state, column=0):
            return sum(counts[(p, link, state)][column] for p in phases)

        rows = []
        for state, name in LINK_STATES:
            spent = [link_sum(link, state) for link in range(4)]
            failed = [link_sum(link, state, 3) for link in range(4)]
            if not any(spent) and not any(failed):
                continue
            idle_sum = sum(link_sum(link, state, 1) for link in range(4))
            rows.append([name] + [f"{count} ({100 * count / total:.1f} %)" for count in spent]
                        + [f"{idle_sum / sum(spent):.2f}" if any(spent) else "-",
                           " ".join(str(count) for count in failed) if state in WAITING else ""])
        out.append(table(rows, ["Link state", "Link 0", "Link 1", "Link 2", "Link 3",
                                "Idle cores in those cycles", "Requests failed, links 0 to 3"]))

        rows = [[name] + [f"{100 * sum(link_sum(link, s) for s in members) / total:.1f}"
                          for link in range(4)] for name, members in STATE_GROUPS]
        held = [[sum(inputs.get((p, link), [0] * 4)[column] for p in phases) for link in range(4)]
                for column in range(4)]
        rows.append(["decoder input held, all buffers taken"] + [f"{100 * v / total:.1f}" for v in held[1]])
        rows.append(["decoder input held, item queue full"] + [f"{100 * v / total:.1f}" for v in held[2]])
        rows.append(["decoder buffers taken, mean of 4"] + [f"{v / total:.2f}" for v in held[3]])
        out.append("")
        out.append(table(rows, ["Share of cycles (%)", "Link 0", "Link 1", "Link 2", "Link 3"]))

        if all(p in pool for p in phases):
            states = [sum(pool[p][n] for p in phases) for n in range(8)]
            rows = [[name, f"{100 * count / sum(states[:4]):.1f}"]
                    for name, count in zip(POOL_STATES, states)]
            rows += [[f"cycles with {name} idle", f"{100 * count / total:.1f}"]
                     for name, count in zip(("no core", "1 core", "2 cores", "3 or more cores"), states[4:])]
            out.append("")
            out.append(table(rows, ["Pool state", "Share (%)"]))
        out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="folder written by generate.py")
    parser.add_argument("--run", required=True, help="folder the bench ran in")
    args = parser.parse_args()
    try:
        return measure(args)
    except (KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL full-rate: the run's logs are incomplete ({type(error).__name__}: {error})")
        return 1


def measure(args):
    failures = []
    out = []
    try:
        modules, model_latency, words_in, mix = read_case(args.case)
        summary = read_summary(os.path.join(args.run, "perf_summary.txt"))
        headers, last_hit = read_senders(os.path.join(args.run, "sender_times.txt"))
        done, unmatched, left = read_cores(os.path.join(args.run, "cores.txt"))
        captures = [read_capture(os.path.join(args.run, f"capture_tx{link}.txt")) for link in range(2)]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL full-rate: cannot read the run: {error}")
        return 1
    with open(os.path.join(args.run, "run.log")) as handle:
        log = handle.read()
    if not re.search(r"^PASS perf_tb", log, re.M):
        failures.append("the bench did not pass")
    cores = int(summary["cores"][0][0])
    model_latency = model_latency.get(cores, {})
    events = sorted({event for event, *_ in modules})
    if not events or not done or not any(captures):
        print("FAIL full-rate: nothing to measure")
        return 1

    # throughput
    hits_in = sum(int(v) for v in summary["hits_sent"][0])
    first_in = min(min(headers[e].values()) for e in events if headers[e])
    last_in = max(max(last_hit[e].values()) for e in events if last_hit[e])
    clusters = [(w, t) for capture in captures for w, t in capture if w >> 31 == 0]
    first_out = min(t for capture in captures for _, t in capture[:1])
    last_out = max(t for _, t in clusters)
    expected_clusters = sum(m[4] for m in modules)
    hit_rate = hits_in / (last_in - first_in) * 1e3
    cluster_rate = len(clusters) / (last_out - first_out) * 1e3
    out.append("## Throughput\n")
    out.append(table([
        ["hits in", hits_in, f"{(last_in - first_in) / 1e3:.1f}", f"{hit_rate:.1f}"],
        ["clusters out", len(clusters), f"{(last_out - first_out) / 1e3:.1f}", f"{cluster_rate:.1f}"],
    ], ["Stream", "Count", "Span (us)", "Rate (M/s)"]))
    if hits_in != sum(m[3] for m in modules):
        failures.append(f"{hits_in} hits sent, {sum(m[3] for m in modules)} in the case")
    if len(clusters) != expected_clusters:
        failures.append(f"{len(clusters)} cluster words captured, {expected_clusters} expected")

    # cycles per hit against the model, module by module
    model_by_key = collections.defaultdict(list)
    for event, link, module_id, hits, count, cycles in modules:
        model_by_key[(link, module_id)].append((event, hits, count, cycles))
    rtl_by_key = collections.defaultdict(list)
    for record in done:
        desc = record["desc"]
        rtl_by_key[((desc >> 26) & 3, (desc >> 12) & 0xFFF)].append(record)
    mismatched = []
    never_done = 0
    for key, expected in model_by_key.items():
        records = sorted(rtl_by_key.get(key, []), key=lambda r: r["in_ns"])
        for record, (event, hits, count, cycles) in zip(records, expected):
            got = (record["hits"], record["desc"] & 0x1FF, record["cycles"])
            if got != (hits, count, cycles):
                mismatched.append((event, key, got, (hits, count, cycles)))
        never_done += max(0, len(expected) - len(records))
    extra = sum(max(0, len(records) - len(model_by_key.get(key, [])))
                for key, records in rtl_by_key.items())
    rtl_hits = sum(r["hits"] for r in done)
    rtl_cycles = sum(r["cycles"] for r in done)
    model_hits = sum(m[3] for m in modules)
    model_cycles = sum(m[5] for m in modules)
    rtl_cph = rtl_cycles / rtl_hits
    capacity = cores * 80 / rtl_cph
    out.append("\n## Cycles per hit\n")
    out.append(table([
        ["RTL, done_cycles at each done handshake", len(done), rtl_hits, rtl_cycles, f"{rtl_cph:.3f}",
         f"{capacity:.1f}"],
        ["reference model, same modules", len(modules), model_hits, model_cycles,
         f"{model_cycles / model_hits:.3f}", f"{cores * 80 * model_hits / model_cycles:.1f}"],
    ], ["Source", "Modules", "Hits", "Cycles", "Cycles per hit",
        f"Pool capacity, {cores} cores (M hits/s)"]))
    out.append(f"\nModules whose hits, cluster count or T differ from the model: {len(mismatched)}")
    for entry in mismatched[:5]:
        out.append(f"    event {entry[0]} link and module {entry[1]}: got {entry[2]}, model {entry[3]}")
    if mismatched or never_done or extra or unmatched or left:
        failures.append(f"{len(mismatched)} modules differ from the model, {never_done} never done, "
                        f"{extra} not expected, {unmatched} dones without a write, "
                        f"{left} writes without a done")
    # the capacity gate is defined on the model's mix only
    if mix == "mix" and capacity < CAPACITY_GATE:
        failures.append(f"pool capacity {capacity:.1f} M hits/s is below {CAPACITY_GATE:.0f}")
    span_ns = max(r["done_ns"] for r in done) - min(r["in_ns"] for r in done)
    busy = collections.Counter()
    for record in done:
        busy[record["core"]] += record["cycles"] * CORE_NS
    out.append(f"\nCore busy over {span_ns / 1e3:.0f} us (sum of T): "
               f"mean {100 * sum(busy.values()) / (cores * span_ns):.1f} %, "
               f"lowest {100 * min(busy.get(c, 0) for c in range(cores)) / span_ns:.1f} %, "
               f"highest {100 * max(busy.values()) / span_ns:.1f} %\n")
    rows = []
    for core in range(cores):
        mine = [r for r in done if r["core"] == core]
        hits = sum(r["hits"] for r in mine)
        cycles = sum(r["cycles"] for r in mine)
        rows.append([core, len(mine), hits, cycles, f"{cycles / hits:.2f}" if hits else "-",
                     f"{100 * busy[core] / span_ns:.1f}"])
    out.append(table(rows, ["Core", "Modules", "Hits", "Cycles", "Cycles per hit", "Busy (%)"]))

    # latency, last hit leaving its sender to the last cluster word at the receivers
    per_link = [output_events(capture) for capture in captures]
    latency = []
    to_trailer = []
    model = []
    unmeasured = []
    for event in events:
        seen = [link_events[event] for link_events in per_link if event in link_events]
        cluster_times = [s["cluster"] for s in seen if s["cluster"] is not None]
        trailer_times = [s["trailer"] for s in seen if s["trailer"] is not None]
        if len(last_hit[event]) != 4 or not cluster_times or len(trailer_times) != 2:
            unmeasured.append(event)
            continue
        start_ns = max(last_hit[event].values())
        latency.append(max(cluster_times) - start_ns)
        to_trailer.append(max(trailer_times) - start_ns)
        if event in model_latency:
            model.append(model_latency[event])
    out.append("\n## Latency\n")
    rows = []
    for name, values in (("last hit to last cluster word", latency),
                         ("last hit to last event trailer", to_trailer),
                         (f"reference model with {cores} cores, to the last event trailer", model)):
        if values:
            rows.append([name] + [f"{percentile(values, f) / 1e3:.2f}" for f in (0.5, 0.99, 0.999)]
                        + [f"{max(values) / 1e3:.2f}"])
    out.append(table(rows, ["Latency", "Median (us)", "99th (us)", "99.9th (us)", "Largest (us)"]))
    if latency:
        worst = max(range(len(latency)), key=lambda i: latency[i])
        out.append(f"\nWorst event: {events[worst]} at {latency[worst] / 1e3:.2f} us, "
                   f"{sum(1 for v in latency if v > LATENCY_BAR_NS)} events over the 50 us bar")
        if max(latency) > LATENCY_BAR_NS:
            failures.append(f"largest latency {max(latency) / 1e3:.2f} us is over the 50 us bar")
    if unmeasured:
        failures.append(f"latency measured for {len(latency)} of {len(events)} events, the first "
                        f"without a last hit, cluster or trailer is event {unmeasured[0]}")

    # FIFO fill
    rows = []
    fill = {"crossing": summary["crossing_level"][0], "crossing, true": summary["crossing_true"][0],
            "command": summary["command_level"][0], "free": summary["free_level"][0],
            "phase": summary["phase_level"][0]}
    for name, values in fill.items():
        depth = DEPTHS[name.split(",")[0]]
        rows.append([name, depth] + [str(v) for v in values] + [""] * (4 - len(values)))
        # a full command FIFO only holds the merger back, the others would lose words
        if name.split(",")[0] in ("crossing", "phase", "free") and max(int(v) for v in values) >= depth:
            failures.append(f"{name} FIFO reached its depth of {depth}")
    out.append("\n## FIFO peak fill\n")
    out.append(table(rows, ["FIFO", "Depth", "Link 0", "Link 1", "Link 2", "Link 3"]))
    out.append("\nThe levels are the write side's own count (``wr_level``), which includes words "
               "whose read has not yet crossed back. The true level is the write pointer less "
               "the read pointer at the same instant.")
    refused = [int(v) for v in summary["command_refused"][0]]
    out.append(f"\nCommand writes offered while the command FIFO was full: {refused[0]} on link 0, "
               f"{refused[1]} on link 1")

    # output links
    rows = []
    for link, capture in enumerate(captures):
        average, peak = occupancy(capture)
        syncs = int(summary["syncs"][0][link])
        rows.append([link, len(capture), syncs, f"{100 * average:.1f}", f"{100 * peak:.1f}"])
    out.append("\n## Output links\n")
    out.append(table(rows, ["Link", "Words", "Sync words", "Occupancy, run (%)",
                            "Occupancy, busiest 10 us (%)"]))

    # drops and counters
    rows = []
    for parts in summary["link_pulses"]:
        link = int(parts[0])
        counts = dict(zip(LINK_PULSES, (int(v) for v in parts[1:])))
        rows.append([f"receiver {link}"] + [counts[n] for n in ("written", "fifo_drop", "discarded",
                                                                 "lock_lost", "misaligned_sync",
                                                                 "sync_gap")])
        if counts["written"] != words_in[link]:
            failures.append(f"receiver {link} wrote {counts['written']} words, the link carries "
                            f"{words_in[link]}")
        for name in ("fifo_drop", "discarded", "lock_lost", "misaligned_sync", "sync_gap"):
            if counts[name]:
                failures.append(f"receiver {link}: {counts[name]} {name.replace('_', ' ')}")
    out.append("\n## Drops and counters\n")
    first_drop = float(summary["first_drop_ns"][0][0])
    if first_drop:
        out.append(f"First word dropped at a crossing FIFO: {first_drop / 1e3:.1f} us "
                   f"({(first_drop - first_in) / 1e3:.1f} us after the first event header)\n")
    out.append(table(rows, ["Input", "Words written", "FIFO drops", "Discarded", "Lock lost",
                            "Misaligned sync", "Sync gaps"]))
    rows = []
    for parts in summary["decoder_pulses"]:
        counts = [int(v) for v in parts[1:]]
        rows.append([f"decoder {parts[0]}"] + counts)
        for name, count in zip(DECODER_PULSES, counts):
            if count:
                failures.append(f"decoder {parts[0]}: {count} {name.replace('_', ' ')}")
    out.append("")
    out.append(table(rows, ["Decoder"] + [n.replace("_", " ") for n in DECODER_PULSES]))
    sticky = [int(v) for v in summary["overflow_sticky"][0]]
    down = [int(v) for v in summary["down_cycles"][0]]
    out.append(f"\nOverflow sticky bits {sticky}, link-down core cycles after the start {down}, "
               f"event unit pulses {' '.join(summary['event_pulses'][0])}, "
               f"output pulses {' '.join(summary['output_pulses'][0])}")
    if any(sticky) or any(down):
        failures.append("an overflow sticky bit was set or a link went down")

    # dispatch monitor, no checks
    out += dispatch_stalls(os.path.join(args.run, "dispatch_stalls.txt"))

    print("\n".join(out))
    with open(os.path.join(args.run, "figures.md"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    for failure in failures:
        print("ERROR " + failure)
    if failures:
        print(f"FAIL full-rate: {len(failures)} checks failed")
        return 1
    print(f"PASS full-rate: {len(events)} events, every check met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
