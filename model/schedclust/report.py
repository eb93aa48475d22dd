"""Figures of runs/model-mix.md."""

import random
import statistics

from . import adversarial, core, generator, grouping, system

CORE_MHZ = 80
GATE = 192.0


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def mix_events(seed, count, stress_every=0):
    rng = random.Random(f"{seed}:mix")
    events = []
    for number in range(count):
        event = generator.mix_event(rng)
        if stress_every and number % stress_every == stress_every - 1:
            event[0][0] = adversarial.column_stack(rng, event[0][0].module_id)
        events.append(event)
    return events


def mix_section(model):
    records = [record for queue in model.queues for record in queue]
    hits = sum(len(record.hits) for record in records)
    cycles = sum(record.cycles for record in records)
    per_hit = cycles / hits
    counts = [len(record.hits) for record in records]
    module_cycles = [record.cycles for record in records]
    capped = sum(1 for record in records if record.capped)
    capped_hits = sum(len(record.hits) for record in records if record.capped)
    report = grouping.SplitReport()
    sizes = {}
    for record in records:
        report.add(record.hits, record.outcome)
        for members in grouping.components(record.hits):
            size = min(len(members), 16)
            sizes[size] = sizes.get(size, 0) + 1
    components = sum(sizes.values())
    lines = [
        "| Figure | Value |",
        "|---|---|",
        f"| Events, modules | {model.events}, {len(records)} |",
        f"| Hits per module, mean and standard deviation | {hits / len(records):.2f}, "
        f"{statistics.pstdev(counts):.1f} |",
        f"| Hits per module, largest | {max(counts)} |",
        f"| Empty modules | {sum(1 for c in counts if c == 0)} |",
        f"| Cycles per hit (sum of T over sum of hits) | {per_hit:.3f} |",
        f"| Pool capacity, {len(model.cores)} x {CORE_MHZ} MHz / cycles per hit | "
        f"{len(model.cores) * CORE_MHZ / per_hit:.1f} M hits/s (gate {GATE:.0f}) |",
        f"| Module T, median, 99th percentile, largest | {percentile(module_cycles, 0.5)}, "
        f"{percentile(module_cycles, 0.99)}, {max(module_cycles)} |",
        f"| Modules that reached the cap, of all modules and of all hits | "
        f"{capped} ({100 * capped / len(records):.2f} %), "
        f"{100 * capped_hits / hits:.2f} % |",
    ]
    size_line = ", ".join(f"{size}{'+' if size == 16 else ''}: {100 * count / components:.1f}"
                          for size, count in sorted(sizes.items()))
    split = [
        "| Figure | Value |",
        "|---|---|",
        f"| Whole-module components | {report.components} |",
        f"| Components split over more than one cluster | {report.split} "
        f"({100 * report.fraction():.2f} %) |",
        f"| Split components with every part flagged (split or cap) | {report.split_flagged} |",
        f"| Split components with an unflagged part | {report.split_unflagged} |",
        f"| Components wider than 8 columns or taller than 21 rows | {report.oversized} "
        f"({100 * report.oversized / report.components:.2f} %), {report.oversized_split} split |",
        f"| Output clusters, of them flagged split | {report.clusters}, {report.flagged_clusters} |",
        f"| Whole components flagged split | {report.flagged_whole} |",
    ]
    return lines, split, size_line, per_hit


def latency_section(model):
    latency = [value / 1000 for value in model.latency]
    waits = [value / 1000 for value in model.waits]
    duration = model.end / 1000
    lines = [
        "| Figure | Value |",
        "|---|---|",
        f"| Latency, median | {percentile(latency, 0.5):.2f} us |",
        f"| Latency, 90th percentile | {percentile(latency, 0.9):.2f} us |",
        f"| Latency, 99th percentile | {percentile(latency, 0.99):.2f} us |",
        f"| Latency, 99.9th percentile | {percentile(latency, 0.999):.2f} us |",
        f"| Latency, largest | {max(latency):.2f} us |",
        f"| Wait for a core, 99th percentile and largest | {percentile(waits, 0.99):.2f} us, "
        f"{max(waits):.2f} us |",
        f"| Core pool busy | {100 * model.core_busy / (len(model.cores) * model.end):.1f} % |",
        f"| Undispatched module words per link, peak | "
        f"{', '.join(str(v) for v in model.peak_backlog)} |",
        f"| Output queue on one link, peak | {model.peak_output_queue:.0f} words |",
        f"| Output words per link over the run | "
        f"{', '.join(str(v) for v in model.output_words)} in {duration:.0f} us |",
    ]
    return lines


def adversarial_section(seed, cap=core.CAP):
    rng = random.Random(f"{seed}:adversarial")
    rows = ["| Module | Hits | Clusters | T | Cap check point |", "|---|---|---|---|---|"]
    worst = None
    for number, (name, build) in enumerate(adversarial.ADVERSARIAL):
        module = adversarial.core_order(build(rng, 0x800 + number), rng)
        result = core.run(module.hits, cap)
        rows.append(f"| {name} | {len(module.hits)} | {len(result.clusters)} | {result.cycles} | "
                    f"{result.cap_point or 'not reached'} |")
        if worst is None or result.cycles > worst[1]:
            worst = (name, result.cycles, result.cap_point)
    found = adversarial.cap_search(rng, 0x900, cap=cap)
    for point, (module, description) in sorted(found.items()):
        result = core.run(module.hits, cap)
        rows.append(f"| cap search, {description} | {len(module.hits)} | {len(result.clusters)} | "
                    f"{result.cycles} | {result.cap_point} |")
        if result.cycles > worst[1]:
            worst = (f"cap search ({description})", result.cycles, result.cap_point)
    return rows, worst


def run(seed, count, stress_every, pool, out, cap=core.CAP):
    def run_core(hits):
        return core.run(hits, cap)

    events = mix_events(seed, count)
    model = system.FullRate(events, random.Random(f"{seed}:order"), run_core=run_core, **pool).run()
    mix, split, sizes, per_hit = mix_section(model)
    out("## Mix\n")
    out("\n".join(mix) + "\n")
    out(f"Component sizes in pixels, percent: {sizes}\n")
    out("## Split clusters\n")
    out("\n".join(split) + "\n")
    setting = f"{pool['cores']} cores, {pool['slots']} slots each, reserve {pool['reserve']}"
    out(f"## Latency at full rate, {setting}\n")
    out("\n".join(latency_section(model)) + "\n")
    if stress_every:
        stressed = system.FullRate(mix_events(seed, count, stress_every),
                                   random.Random(f"{seed}:order"), run_core=run_core, **pool).run()
        out(f"## Latency with a 256-hit capped module every {stress_every} events\n")
        out("\n".join(latency_section(stressed)) + "\n")
    rows, worst = adversarial_section(seed, cap)
    out("## Adversarial modules\n")
    out("\n".join(rows) + "\n")
    out(f"Worst: {worst[0]}, T = {worst[1]}, cap {worst[2] or 'not reached'}\n")
