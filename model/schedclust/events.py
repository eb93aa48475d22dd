"""Expected output for links that differ, by the event rules of doc/events.rst.

Each link's slots go through the decoder model, and the decoded items reach a
model of the event engine at the times the top-level testbench delivers them,
with the clock stops and garbles of the case. Those times are only known within
ranges, so the engine runs for many draws from them, and the prediction stands
only if every draw gives the same events, members, errors, flags and modules.
"""

import random
from collections import namedtuple

from . import core, words
from .decoder import Decoder, DecodedModule
from .words import SYNC, event_difference

SLOT_NS = 20.0
CYCLE_NS = 12.5
OPERATION_NS = 6 * CYCLE_NS

SKEW_LIMIT = 2
# how far past the reference event one header may open events
FORWARD_WINDOW = 2
JOIN_DISTANCE = SKEW_LIMIT + 1
SILENCE_NS = 8192 * CYCLE_NS
TABLE_ENTRIES = 16

# framing is lost after this many slots without a sync word
FRAMING_SLOTS = 256
# idle slots a case must give around a clock stop and after a garble
QUIET_BEFORE_STOP = 16
SYNCS_AFTER_RETURN = 80

Fault = namedtuple("Fault", "link action slot amount")


class NotPredicted(ValueError):
    """The streams need a rule or a timing that the model cannot settle."""


def control_line(fault):
    amount = "forever" if fault.amount is None else f"{fault.amount:g}"
    return f"link {fault.link} {fault.action} {fault.slot} {amount}"


class Timing:
    """Ranges, in ns, of the delays that the model does not know exactly."""

    def __init__(self, item=(100.0, 600.0), clock_loss=(385.0, 520.0),
                 framing_loss=(40.0, 250.0), clock_return=(500.0, 1200.0),
                 framing_return=(80.0, 600.0), core_scale=(0.9, 1.3),
                 leave=(200.0, 1500.0)):
        self.item = item
        self.clock_loss = clock_loss
        self.framing_loss = framing_loss
        self.clock_return = clock_return
        self.framing_return = framing_return
        self.core_scale = core_scale
        self.leave = leave

    def draw(self, rng, outages, pick):
        """pick(range) gives one value of a range: low, middle, high or random."""
        return {
            "item": [pick(rng, self.item) for _ in range(4)],
            "loss": [pick(rng, self.clock_loss if kind == "stop_clock" else self.framing_loss)
                     for kind in outages],
            "return": [pick(rng, self.clock_return if kind == "stop_clock" else self.framing_return)
                       for kind in outages],
            "core_scale": pick(rng, self.core_scale),
            "leave": pick(rng, self.leave),
        }


# link timelines

Item = namedtuple("Item", "ns kind value epoch")
Outage = namedtuple("Outage", "link kind down_ns up_ns")


class EventModule:
    """A decoded module with the order in which its link sent it."""

    def __init__(self, link, order, decoded):
        self.link = link
        self.order = order
        self.module_id = decoded.module_id
        self.hits = list(decoded.hits)
        self.overflow = decoded.overflow
        self.trailer_restored = decoded.trailer_restored
        self.outcome = core.run(self.hits)

    @property
    def header(self):
        return words.out_module_header(self.link, self.module_id, len(self.outcome.clusters),
                                       self.overflow, self.outcome.cap_reached,
                                       self.trailer_restored)


def link_timeline(link, slots, faults):
    """Decoded items of one link with the time of the word that gave each, and
    its outages with the times from which detection and return are counted."""
    faults = sorted((f for f in faults if f.link == link), key=lambda f: f.slot)
    times = []
    offset = 0.0
    garbled = set()
    outages = []
    starts = {}
    ends = {}
    for fault in faults:
        if fault.action not in ("stop_clock", "garble"):
            raise NotPredicted(f"link {link}: the model has no rule for {fault.action}")
        if fault.slot >= len(slots):
            raise NotPredicted(f"link {link}: {fault.action} after the last slot")
    fault_at = {}
    for fault in faults:
        if fault.slot in fault_at:
            raise NotPredicted(f"link {link}: two faults before slot {fault.slot}")
        fault_at[fault.slot] = fault

    def synced(first, count):
        return first >= 0 and all(word == SYNC for word in slots[first:first + count]) \
            and first + count <= len(slots)

    for index in range(len(slots)):
        fault = fault_at.get(index)
        if fault is not None and fault.action == "stop_clock":
            if not synced(index - QUIET_BEFORE_STOP, QUIET_BEFORE_STOP):
                raise NotPredicted(f"link {link}: slot {index} needs {QUIET_BEFORE_STOP} idle "
                                   f"slots before its clock stop")
            down = index * SLOT_NS + offset
            if fault.amount is None:
                outages.append(Outage(link, "stop_clock", down, None))
                starts[index] = len(outages) - 1
                break
            if not synced(index, SYNCS_AFTER_RETURN):
                raise NotPredicted(f"link {link}: slot {index} needs {SYNCS_AFTER_RETURN} idle "
                                   f"slots after its clock returns")
            offset += fault.amount
            outages.append(Outage(link, "stop_clock", down, index * SLOT_NS + offset))
            starts[index] = len(outages) - 1
            ends[index] = len(outages) - 1
        elif fault is not None:
            end = index + int(fault.amount)
            last_sync = max((i for i in range(index) if slots[i] == SYNC), default=-1)
            lost = last_sync + FRAMING_SLOTS
            if lost >= end:
                raise NotPredicted(f"link {link}: the garble at slot {index} is too short "
                                   f"to lose framing")
            if not synced(end, SYNCS_AFTER_RETURN // 2):
                raise NotPredicted(f"link {link}: slot {end} needs idle slots after its garble")
            garbled.update(range(index, end))
            outages.append(Outage(link, "garble", lost * SLOT_NS + offset, end * SLOT_NS + offset))
            starts[index] = len(outages) - 1
            ends[end] = len(outages) - 1
        times.append(index * SLOT_NS + offset)

    decoder = Decoder()
    items = []
    epoch = 0
    down = False
    module_order = 0
    for index, time in enumerate(times):
        if index in starts:
            decoder.link_down()
            down = True
            epoch += 1
        if index in ends and down:
            decoder.link_up()
            down = False
        word = slots[index]
        if index in garbled:
            word = (word & 0x0FFFFFFF) | 0xC0000000
        if word == SYNC:
            continue
        before = len(decoder.items)
        decoder.word(word)
        for kind, payload in decoder.items[before:]:
            if kind == words.ITEM_EVENT_HEADER:
                items.append(Item(time, "header", (words.field(payload, 23, 0), bool(payload >> 31)),
                                  epoch))
            elif kind == words.ITEM_MODULE_HEADER:
                module = DecodedModule(words.field(payload, 11, 0), [],
                                       bool(words.field(payload, 31, 31)),
                                       bool(words.field(payload, 30, 30)))
                module.expected = words.field(payload, 29, 21)
                items.append(Item(time, "module", module, epoch))
            elif kind == words.ITEM_HIT:
                items[-1].value.hits.append(words.parse_hit_payload(payload))
            else:
                # a restored trailer, or one whose word named another event
                suspect = bool(words.field(payload, 31, 30))
                items.append(Item(time, "trailer", suspect, epoch))
    result = []
    for item in items:
        if item.kind == "module":
            if item.value.expected != len(item.value.hits):
                raise AssertionError("module header hit count differs from its hits")
            result.append(item._replace(value=EventModule(link, module_order, item.value)))
            module_order += 1
        else:
            result.append(item)
    return result, outages


# event engine

class Entry:
    def __init__(self, number, member):
        self.number = number
        self.member = member
        self.done = 0
        self.error = 0
        self.skipped = False
        self.modules = []
        self.closed_ns = None
        self.sent_ns = []
        self.leave_ns = None

    @property
    def input_closed(self):
        return self.done & self.member == self.member


class LinkState:
    def __init__(self, state):
        self.state = state
        self.pos = None
        self.in_event = False
        self.joined = False
        # the header being taken has skipped an event, or opened one
        self.jumped = False
        self.opened_here = False
        self.quiet_from = None
        self.epoch = 0


class Engine:
    """The event engine of doc/events.rst for one draw of the delivery times."""

    def __init__(self, timelines, outages, draw, window=FORWARD_WINDOW):
        self.window = window
        self.draw = draw
        self.items = []
        for link, items in enumerate(timelines):
            self.items.append([(item.ns + draw["item"][link], item) for item in items])
        self.changes = []
        for number, outage in enumerate(outages):
            self.changes.append((outage.down_ns + draw["loss"][number], outage.link, "down"))
            if outage.up_ns is not None:
                self.changes.append((outage.up_ns + draw["return"][number], outage.link, "up"))
        self.changes.sort()
        self.links = [LinkState("fresh") for _ in range(4)]
        self.head = [0] * 4
        self.link_free = [0.0] * 4
        self.engine_free = 0.0
        self.round_robin = 0
        self.restarting = True
        self.newest = None
        # newest event that a link entered at its own header without jumping ahead
        self.reference = None
        self.opened = []
        self.log = []

    # table

    def older(self, first, second):
        return event_difference(first, second) < 0

    def entry(self, number):
        for entry in reversed(self.opened):
            if entry.number == number:
                return entry
        raise AssertionError(f"event {number:06X} was never opened")

    def leave_ns(self, entry):
        # the output links pass the events in opening order
        if entry.leave_ns is None and entry.closed_ns is not None:
            position = self.opened.index(entry)
            before = 0.0
            if position:
                before = self.leave_ns(self.opened[position - 1])
                if before is None:
                    return None
            entry.leave_ns = max([entry.closed_ns, before] + entry.sent_ns) + self.draw["leave"]
        return entry.leave_ns

    def in_table(self, entry, now):
        leave = self.leave_ns(entry)
        return leave is None or leave > now

    def table_empty(self, now):
        return not any(self.in_table(entry, now) for entry in self.opened)

    def open_event(self, number, now, link):
        older = [e for e in self.opened
                 if e.number % TABLE_ENTRIES == number % TABLE_ENTRIES and self.in_table(e, now)]
        if older:
            raise NotPredicted(f"event {number:06X} would wait for a table entry")
        member = 0
        for other, state in enumerate(self.links):
            if state.state == "live" and event_difference(number, state.pos) >= 0:
                member |= 1 << other
        entry = Entry(number, member)
        self.opened.append(entry)
        self.newest = number
        self.log.append(("open", link, number))
        return entry

    def close_share(self, entry, link, now, error=False):
        entry.done |= 1 << link
        if error:
            entry.error |= 1 << link
        if entry.input_closed and entry.closed_ns is None:
            entry.closed_ns = now

    def waiting(self, link, now):
        state = self.links[link]
        if state.state != "live":
            return []
        result = []
        if state.in_event:
            result.append(self.entry((state.pos - 1) & 0xFFFFFF))
        for entry in self.opened:
            if (entry.member >> link & 1 and not entry.done >> link & 1
                    and event_difference(entry.number, state.pos) >= 0 and self.in_table(entry, now)):
                result.append(entry)
        return result

    # link changes

    def lose_sync(self, link, now, cause):
        state = self.links[link]
        for entry in self.waiting(link, now):
            self.close_share(entry, link, now, error=True)
        state.in_event = False
        state.joined = False
        state.jumped = False
        state.opened_here = False
        state.pos = (self.newest + JOIN_DISTANCE) & 0xFFFFFF
        self.log.append(("sync", link, cause))

    def go_down(self, link, now):
        state = self.links[link]
        for entry in self.waiting(link, now):
            self.close_share(entry, link, now, error=True)
        state.state = "down"
        state.in_event = False
        state.joined = False
        state.jumped = False
        state.opened_here = False
        state.epoch += 1
        self.log.append(("down", link, None))

    def come_back(self, link, now):
        state = self.links[link]
        if self.restarting or self.newest is None:
            state.state = "fresh"
        else:
            state.state = "live"
            state.pos = (self.newest + JOIN_DISTANCE) & 0xFFFFFF
        state.in_event = False
        state.joined = False
        self.log.append(("up", link, state.state if state.state == "fresh" else state.pos))

    def restart_entry(self, now):
        for link, state in enumerate(self.links):
            if state.state == "live":
                for entry in self.waiting(link, now):
                    self.close_share(entry, link, now, error=True)
                state.state = "fresh"
                state.in_event = False
                state.joined = False
        self.restarting = True
        self.log.append(("restart", None, None))

    def out_of_sync(self, link, now):
        state = self.links[link]
        if state.state != "live" or self.newest is None:
            return None
        if event_difference(self.reference, state.pos) + 1 > SKEW_LIMIT:
            return "skew"
        if state.quiet_from is not None and now - state.quiet_from >= SILENCE_NS:
            return "silence"
        return None

    # items

    def header_step(self, link, number, restored, now):
        """One operation on an event header. True when the header is taken."""
        state = self.links[link]
        if state.state == "fresh":
            if restored:
                return self.refuse(link, number, "restored during a restart")
            if not self.table_empty(now):
                return self.refuse(link, number, "restart with the table not empty")
            entry = self.open_event(number, now, link)
            self.reference = None
            for other, other_state in enumerate(self.links):
                if other_state.state == "fresh":
                    other_state.state = "live"
                    other_state.pos = number
                    entry.member |= 1 << other
            self.restarting = False
            self.enter(link, number, restored)
            return True
        if state.in_event:
            self.close_share(self.entry((state.pos - 1) & 0xFFFFFF), link, now)
            state.in_event = False
            self.log.append(("closed by header", link, (state.pos - 1) & 0xFFFFFF))
            return False
        if restored and not state.joined:
            return self.refuse(link, number, "restored, not joined")
        if self.older(number, state.pos):
            self.refuse(link, number, "older than pos")
            if event_difference(self.reference, number) > SKEW_LIMIT:
                self.lose_sync(link, now, "far behind")
            return True
        if event_difference(state.pos, self.newest) <= 0:
            if number == state.pos:
                self.enter(link, number, restored)
                return True
            entry = self.entry(state.pos)
            self.close_share(entry, link, now, error=True)
            entry.skipped = True
            self.log.append(("skip", link, state.pos))
            state.pos = (state.pos + 1) & 0xFFFFFF
            state.jumped = True
            return False
        if event_difference(number, self.reference) > self.window:
            self.refuse(link, number, "beyond the window")
            self.lose_sync(link, now, "window")
            return True
        if restored:
            return self.refuse(link, number, "restored, not open")
        self.open_event((self.newest + 1) & 0xFFFFFF, now, link)
        state.opened_here = True
        return False

    def refuse(self, link, number, reason):
        self.log.append(("refuse", link, (number, reason)))
        return True

    def enter(self, link, number, restored):
        state = self.links[link]
        state.in_event = True
        state.joined = True
        state.pos = (number + 1) & 0xFFFFFF
        self.log.append(("enter", link, number))

        # A header that skips and opens the event it enters, or a guessed
        # number, moves no reference, so one upset word cannot push the other
        # links past the skew limit. An entry after skipping events that
        # other headers opened does move it, or an event missing on every
        # link would leave the reference behind for good.
        if not (state.jumped and state.opened_here) and not restored and (
                self.reference is None or event_difference(number, self.reference) > 0):
            self.reference = number
            self.log.append(("reference", link, number))

    def trailer(self, link, suspect, now):
        state = self.links[link]
        if state.state == "live" and state.in_event:
            number = (state.pos - 1) & 0xFFFFFF
            self.close_share(self.entry(number), link, now, error=suspect)
            state.in_event = False
            self.log.append(("suspect trailer" if suspect else "trailer", link, number))
        else:
            self.log.append(("drop trailer", link, None))

    def module(self, link, module, now):
        state = self.links[link]
        hits = len(module.hits)
        if state.state == "live" and state.in_event:
            entry = self.entry((state.pos - 1) & 0xFFFFFF)
            entry.modules.append(module)

            # dispatch and transfer, core, done, then the copy at 100 MHz
            cycles = hits + 3 + 8 + module.outcome.cycles * self.draw["core_scale"] + 32
            entry.sent_ns.append(now + cycles * CYCLE_NS + (len(module.outcome.clusters) + 2) * 10.0)
            self.link_free[link] = now + (hits + 3 + 8) * CYCLE_NS
            self.log.append(("module", link, (entry.number, module.module_id)))
        else:
            self.link_free[link] = now + (hits + 1) * CYCLE_NS
            self.log.append(("drop module", link, module.module_id))

    # main loop

    def ready(self, link):
        if self.head[link] >= len(self.items[link]):
            return None
        ns, item = self.items[link][self.head[link]]
        return max(ns, self.link_free[link])

    def settle_quiet(self, now):
        for link, state in enumerate(self.links):
            if self.waiting(link, now):
                if state.quiet_from is None:
                    state.quiet_from = now
            else:
                state.quiet_from = None

    def run(self):
        now = 0.0
        while True:
            self.settle_quiet(now)

            # the next moment anything can happen
            moments = [ns for ns, _, _ in self.changes]
            moments += [t for t in (self.ready(link) for link in range(4)) if t is not None]
            moments += [s.quiet_from + SILENCE_NS for s in self.links if s.quiet_from is not None]
            urgent = (not self.restarting and not any(s.state == "live" and s.joined
                                                      for s in self.links))
            urgent = urgent or any(self.out_of_sync(link, now) for link in range(4))
            if urgent:
                moments.append(now)
            if not moments:
                break
            moment = max(min(moments), now)

            # modules need no engine operation
            module_links = [link for link in range(4) if self.ready(link) is not None
                            and self.ready(link) <= moment
                            and self.items[link][self.head[link]][1].kind == "module"]
            if module_links and not urgent:
                link = module_links[0]
                self.take_item(link, moment)
                now = moment
                continue

            now = max(moment, self.engine_free)
            self.settle_quiet(now)
            self.operation(now)
            self.engine_free = now + OPERATION_NS
        return self

    def take_item(self, link, now):
        ns, item = self.items[link][self.head[link]]
        state = self.links[link]
        self.head[link] += 1
        if state.quiet_from is not None:
            state.quiet_from = now
        if state.state == "down" or item.epoch != state.epoch:
            self.log.append(("drop while down", link, item.kind))
            return
        if item.kind == "module":
            self.module(link, item.value, now)
        elif item.kind == "trailer":
            self.trailer(link, item.value, now)
            self.link_free[link] = now + OPERATION_NS
        else:
            raise AssertionError("headers are taken step by step")

    def operation(self, now):
        # restart entry
        if not self.restarting and not any(s.state == "live" and s.joined for s in self.links):
            self.restart_entry(now)
            return

        # one link change, lowest link first
        for link, state in enumerate(self.links):
            due = [c for c in self.changes if c[1] == link and c[0] <= now]
            if due:
                change = due[0]
                self.changes.remove(change)
                if change[2] == "down" and state.state != "down":
                    self.go_down(link, now)
                elif change[2] == "up" and state.state == "down":
                    self.come_back(link, now)
                return
            cause = self.out_of_sync(link, now)
            if cause:
                self.lose_sync(link, now, cause)
                return

        # one header or trailer, round robin
        for step in range(4):
            link = (self.round_robin + step) % 4
            ready = self.ready(link)
            if ready is None or ready > now:
                continue
            ns, item = self.items[link][self.head[link]]
            if item.kind == "module":
                continue
            self.round_robin = (link + 1) % 4
            state = self.links[link]
            if item.kind == "trailer" or state.state == "down" or item.epoch != state.epoch:
                self.take_item(link, now)
                return
            if state.quiet_from is not None:
                state.quiet_from = now
            number, restored = item.value
            if self.header_step(link, number, restored, now):
                self.head[link] += 1
                self.link_free[link] = now + OPERATION_NS
                state.jumped = False
                state.opened_here = False
            return

    def result(self):
        events = []
        for entry in self.opened:
            if not entry.input_closed:
                raise NotPredicted(f"event {entry.number:06X} never closes")
            modules = sorted(entry.modules, key=lambda m: (m.link, m.order))
            events.append(Event(entry.number, entry.member, entry.error, entry.skipped,
                                any(m.overflow for m in modules),
                                any(m.outcome.cap_reached for m in modules), modules))
        return events


Event = namedtuple("Event", "number members errors skipped overflow cap modules")


def event_key(events):
    return tuple((e.number, e.members, e.errors, e.skipped, e.overflow, e.cap,
                  tuple((m.link, m.order) for m in e.modules)) for e in events)


def pick_low(rng, span):
    return span[0]


def pick_middle(rng, span):
    return (span[0] + span[1]) / 2


def pick_high(rng, span):
    return span[1]


def pick_any(rng, span):
    return rng.uniform(*span)


def predict(links_slots, faults, timing=None, draws=60, required=(), window=FORWARD_WINDOW):
    """Events in opening order, the same for every draw of the delivery times.

    required: log entries (kind, link, value) that every draw must show, so that
    a case is known to take the branch it was written for."""
    timing = timing or Timing()
    timelines = []
    outages = []
    for link, slots in enumerate(links_slots):
        items, link_outages = link_timeline(link, slots, faults)
        timelines.append(items)
        outages += link_outages
    kinds = [outage.kind for outage in outages]
    rng = random.Random(1)
    pickers = [pick_middle, pick_low, pick_high] + [pick_any] * draws
    first = None
    for number, picker in enumerate(pickers):
        draw = timing.draw(rng, kinds, picker)
        engine = Engine(timelines, outages, draw, window).run()
        events = engine.result()
        for wanted in required:
            if wanted not in engine.log:
                raise NotPredicted(f"draw {number} does not show {wanted}")
        if first is None:
            first = events
        elif event_key(events) != event_key(first):
            raise NotPredicted(f"draw {number} gives other events: "
                               f"{describe(events)} against {describe(first)}")
    return first


def describe(events):
    return "; ".join(f"{e.number:06X} m{e.members:X} e{e.errors:X} s{int(e.skipped)} "
                     f"{len(e.modules)} modules" for e in events)


def expect_lines(events):
    lines = []
    for event in events:
        lines.append(f"event {event.number:06X} members {event.members:X} errors {event.errors:X} "
                     f"overflow {int(event.overflow)} skipped {int(event.skipped)} "
                     f"cap {int(event.cap)}")
        for module in event.modules:
            lines.append(f"module {module.header:08X}")
            lines.extend(f"cluster {word:08X}" for word in module.outcome.words)
    return lines
