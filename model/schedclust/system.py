"""Expected output of the whole design for clean streams."""

from . import adversarial, core, frontend, words
from .decoder import decode, modules_by_event

ALL_LINKS = 0xF


class NotPredicted(ValueError):
    """The streams need a rule that the expected-output model does not make."""


def link_events(link_words):
    events = modules_by_event(decode(link_words).items)
    for event in events:
        if event["header_restored"] or event["trailer_restored"] or not event["closed"]:
            raise NotPredicted(f"event {event['event']:06X} has a restored or missing "
                               f"event header or trailer")
    return events


def expected_events(links_words):
    """Per event in order: (event number, flags, [(link, module, core result)])."""
    per_link = [link_events(link_words) for link_words in links_words]
    numbers = [[event["event"] for event in events] for events in per_link]
    if any(sequence != numbers[0] for sequence in numbers):
        raise NotPredicted("links do not carry the same events in the same order")

    result = []
    for position, number in enumerate(numbers[0]):
        modules = []
        for link, events in enumerate(per_link):
            for module in events[position]["modules"]:
                if module.expected != len(module.hits):
                    raise AssertionError("module header hit count differs from its hits")
                modules.append((link, module, core.run(module.hits)))
        # a trailer that names another event closes its link's share with an error
        errors = 0
        for link, events in enumerate(per_link):
            if events[position]["trailer_mismatched"]:
                errors |= 1 << link
        flags = {
            "members": ALL_LINKS,
            "errors": errors,
            "overflow": any(module.overflow for _, module, _ in modules),
            "skipped": False,
            "cap": any(outcome.cap_reached for _, _, outcome in modules),
        }
        result.append((number, flags, modules))
    return result


def expect_lines(links_words):
    lines = []
    for number, flags, modules in expected_events(links_words):
        lines.append(f"event {number:06X} members {flags['members']:X} errors {flags['errors']:X} "
                     f"overflow {int(flags['overflow'])} skipped {int(flags['skipped'])} "
                     f"cap {int(flags['cap'])}")
        for link, module, outcome in modules:
            header = words.out_module_header(link, module.module_id, len(outcome.clusters),
                                             module.overflow, outcome.cap_reached,
                                             module.trailer_restored)
            lines.append(f"module {header:08X}")
            lines.extend(f"cluster {word:08X}" for word in outcome.words)
    return lines


# full-rate timing

CORE_NS = 12.5
SLOT_NS = 20.0
OUTPUT_WORD_NS = 10.0
OUTPUT_SYNC_SPACING = 1024
EVENT_NS = 10_000.0
CORES = 24
SLOTS_PER_CORE = 2
OUTPUT_LINKS = 2
RECEIVE_LATENCY = 10
DONE_LATENCY = 8


class TimedModule:
    __slots__ = ("event", "link", "hits", "outcome", "cycles", "capped", "clusters", "ready",
                 "dispatched", "done", "sent", "core")

    def __init__(self, event, link, hits, outcome, ready):
        self.outcome = outcome
        self.event = event
        self.link = link
        self.hits = hits
        self.cycles = outcome.cycles
        self.capped = outcome.cap_reached
        self.clusters = len(outcome.clusters)
        self.ready = ready
        self.dispatched = None
        self.done = None
        self.sent = None
        self.core = None


class Core:
    __slots__ = ("busy_until", "held")

    def __init__(self):
        self.busy_until = 0.0
        self.held = []


def arrival(events, links=4):
    """events: per event, per link, a list of Module. Returns per link the
    module records and per event the header, trailer and last-hit times."""
    framers = [frontend.Framer() for _ in range(links)]
    for framer in framers:
        framer.idle(frontend.LOCK_SYNCS)
    modules = [[] for _ in range(links)]
    header_time = [float("inf")] * len(events)
    trailer_time = [[0.0] * links for _ in events]
    last_hit = [0.0] * len(events)

    def delivered(slot):
        return (slot + 1) * SLOT_NS + RECEIVE_LATENCY * CORE_NS

    for number, event in enumerate(events):
        for link, link_modules in enumerate(event):
            framer = framers[link]
            framer.idle_until(int(number * EVENT_NS / SLOT_NS) + frontend.LOCK_SYNCS)
            header_time[number] = min(header_time[number],
                                      delivered(framer.send(words.link_event_header(number))))
            for module in link_modules:
                framer.send(words.link_module_header(module.module_id))
                for hit in module.hits:
                    slot = framer.send(words.link_hit(*hit))
                    last_hit[number] = max(last_hit[number], (slot + 1) * SLOT_NS)
                trailer = framer.send(words.link_module_trailer(module.module_id))
                modules[link].append((number, module, delivered(trailer)))
            trailer_time[number][link] = delivered(framer.send(words.link_event_trailer(number)))
    return modules, header_time, trailer_time, last_hit


def done_order(record):
    return float("inf") if record.done is None else record.done


class FullRate:
    """Discrete-event model of dispatch, cores, merger and output links."""

    def __init__(self, events, rng, reserve=1, cores=CORES, slots=SLOTS_PER_CORE,
                 run_core=core.run):
        self.reserve = reserve
        self.slots = slots
        per_link, self.header_time, self.trailer_time, self.last_hit = arrival(events)
        self.events = len(events)
        self.queues = []
        self.by_event = [[] for _ in events]
        for link, entries in enumerate(per_link):
            queue = []
            for number, module, ready in entries:
                hits = adversarial.core_order(module, rng).hits
                record = TimedModule(number, link, hits, run_core(hits), ready)
                queue.append(record)
                self.by_event[number].append(record)
            self.queues.append(queue)
        self.cores = [Core() for _ in range(cores)]

    def run(self):
        heads = [0] * len(self.queues)
        bus_free = [0.0] * len(self.queues)
        output_free = [0.0] * OUTPUT_LINKS
        output_words = [0] * OUTPUT_LINKS
        releases = []
        current = 0
        header_sent = False
        handed = set()
        self.latency = [None] * self.events
        self.core_busy = 0.0
        self.waits = []
        self.peak_backlog = [0] * len(self.queues)
        ready_index = [0] * len(self.queues)
        prefix = []
        for queue in self.queues:
            sums = [0]
            for record in queue:
                sums.append(sums[-1] + len(record.hits) + 2)
            prefix.append(sums)
        self.peak_output_queue = 0.0
        now = 0.0

        word_time = OUTPUT_WORD_NS * OUTPUT_SYNC_SPACING / (OUTPUT_SYNC_SPACING - 1)

        def send(link, count, start):
            output_words[link] += count
            output_free[link] = max(output_free[link], start) + count * word_time
            return output_free[link]

        while current < self.events:
            # slots freed by finished copies
            still = []
            for end, unit, record in releases:
                if end <= now:
                    unit.held.remove(record)
                else:
                    still.append((end, unit, record))
            releases = still

            # merger on the oldest open event
            while current < self.events:
                if not header_sent:
                    if self.header_time[current] > now:
                        break
                    for link in range(OUTPUT_LINKS):
                        send(link, 1, now)
                    header_sent = True
                for record in sorted(self.by_event[current], key=done_order):
                    if record.done is None or record.done > now or id(record) in handed:
                        continue
                    link = min(range(OUTPUT_LINKS),
                               key=lambda l: (max(0.0, output_free[l] - now), l))
                    record.sent = send(link, 1 + record.clusters, now)
                    handed.add(id(record))
                    releases.append((record.sent, self.cores[record.core], record))
                    self.peak_output_queue = max(self.peak_output_queue,
                                                 (output_free[link] - now) / OUTPUT_WORD_NS)
                if max(self.trailer_time[current]) > now:
                    break
                if any(id(record) not in handed for record in self.by_event[current]):
                    break
                finish = max(send(link, 1, now) for link in range(OUTPUT_LINKS))
                self.latency[current] = finish - self.last_hit[current]
                current += 1
                header_sent = False

            # dispatch, oldest event first
            order = sorted((queue[heads[link]].event, link)
                           for link, queue in enumerate(self.queues) if heads[link] < len(queue))
            for _, link in order:
                record = self.queues[link][heads[link]]
                if bus_free[link] > now or record.ready > now:
                    continue
                available = [u for u in self.cores
                             if u.busy_until <= now and len(u.held) < self.slots]
                if not available:
                    continue
                if record.event != current and len(available) - 1 < self.reserve:
                    continue
                choice = min(available, key=lambda u: len(u.held))
                load = (len(record.hits) + 2) * CORE_NS
                bus_free[link] = now + load
                record.dispatched = now
                record.core = self.cores.index(choice)
                record.done = now + load + (record.cycles + DONE_LATENCY) * CORE_NS
                choice.busy_until = record.done
                choice.held.append(record)
                self.core_busy += record.done - now
                self.waits.append(now - record.ready)
                heads[link] += 1

            for link, queue in enumerate(self.queues):
                while ready_index[link] < len(queue) and queue[ready_index[link]].ready <= now:
                    ready_index[link] += 1
                ready = max(ready_index[link], heads[link])
                waiting = prefix[link][ready] - prefix[link][heads[link]]
                self.peak_backlog[link] = max(self.peak_backlog[link], waiting)

            # next moment anything can change
            moments = [end for end, _, _ in releases]
            moments += [u.busy_until for u in self.cores if u.busy_until > now]
            moments += [t for t in bus_free if t > now]
            for link, queue in enumerate(self.queues):
                if heads[link] < len(queue) and queue[heads[link]].ready > now:
                    moments.append(queue[heads[link]].ready)
            if current < self.events:
                moments += [t for t in self.trailer_time[current] if t > now]
                if self.header_time[current] > now:
                    moments.append(self.header_time[current])
            moments = [t for t in moments if t > now]
            if not moments:
                raise RuntimeError(f"timing model stalled at {now:.1f} ns on event {current}")
            now = min(moments)

        self.end = now
        self.output_words = output_words
        return self
