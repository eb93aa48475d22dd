"""Hit decoder of doc/decoder.rst."""

from . import words
from .words import LOWER_ROWS, Module, double_column

HIT_CAP = 256

COUNTERS = ("malformed", "out_of_order", "overflow_drop", "restored", "mismatched",
            "context_drop", "down_drop")


class DecodedModule:
    def __init__(self, module_id, hits, overflow, trailer_restored):
        self.module_id = module_id
        self.hits = hits
        self.overflow = overflow
        self.trailer_restored = trailer_restored

    def as_module(self):
        return Module(self.module_id, list(self.hits), self.overflow, self.trailer_restored)


class Decoder:
    def __init__(self):
        self.items = []
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.state = "idle"
        self.last_event = None
        self.event = None
        self.down = False
        self._clear_module(None)

    def _clear_module(self, module_id):
        self.module_id = module_id
        self.lower = []
        self.upper = []
        self.kept = 0
        self.overflow = False
        self.last_lower_dc = None
        self.last_upper_dc = None

    def count(self, name):
        self.counts[name] += 1

    # item output

    def open_event(self, event, restored=False):
        self.items.append(words.item_event_header(event, restored))
        self.event = event
        self.last_event = event
        self.state = "event"

    def close_event(self, restored=False, mismatched=False):
        self.items.append(words.item_event_trailer(self.event, restored, mismatched))
        self.state = "idle"

    def open_module(self, module_id):
        self._clear_module(module_id)
        self.state = "module"

    def close_module(self, restored=False):
        hits = []
        lower = self.lower[::-1]
        i = j = 0
        while i < len(lower) or j < len(self.upper):
            if j == len(self.upper) or (i < len(lower) and double_column(lower[i].column)
                                        <= double_column(self.upper[j].column)):
                hits.append(lower[i])
                i += 1
            else:
                hits.append(self.upper[j])
                j += 1
        self.items.append(words.item_module_header(len(hits), self.module_id,
                                                   self.overflow, restored))
        self.items.extend(words.item_hit(hit) for hit in hits)
        self.state = "event"

    def restore_module_trailer(self):
        self.count("restored")
        self.close_module(restored=True)

    def restore_event_trailer(self):
        self.count("restored")
        self.close_event(restored=True)

    # words

    def hit(self, hit):
        dc = double_column(hit.column)
        if hit.row < LOWER_ROWS:
            in_order = (self.last_upper_dc is None
                        and (self.last_lower_dc is None or dc <= self.last_lower_dc))
        else:
            in_order = self.last_upper_dc is None or dc >= self.last_upper_dc
        if not in_order:
            self.count("out_of_order")
            return
        if hit.row < LOWER_ROWS:
            self.last_lower_dc = dc
        else:
            self.last_upper_dc = dc
        if self.kept == HIT_CAP:
            self.count("overflow_drop")
            self.overflow = True
            return
        self.kept += 1
        (self.lower if hit.row < LOWER_ROWS else self.upper).append(hit)

    def word(self, word):
        if self.down:
            self.count("down_drop")
            return
        parsed = words.parse_link_word(word)
        kind = parsed.kind
        if kind == "sync":
            raise ValueError("sync words are removed before the decoder")
        if kind == "malformed":
            self.count("malformed")
            return

        if kind == "event_header":
            if self.state == "module":
                self.restore_module_trailer()
            if self.state == "event":
                self.restore_event_trailer()
            self.open_event(parsed.value)

        elif kind == "module_header":
            if self.state == "idle":
                if self.last_event is None:
                    self.count("context_drop")
                    return
                self.count("restored")
                self.open_event((self.last_event + 1) & 0xFFFFFF, restored=True)
            elif self.state == "module":
                self.restore_module_trailer()
            self.open_module(parsed.value)

        elif kind == "hit":
            if self.state != "module":
                self.count("context_drop")
                return
            self.hit(parsed.hit)

        elif kind == "module_trailer":
            if self.state != "module":
                self.count("context_drop")
                return
            if parsed.value != self.module_id:
                self.count("mismatched")
            self.close_module()

        elif kind == "event_trailer":
            if self.state == "idle":
                self.count("context_drop")
                return
            if self.state == "module":
                self.restore_module_trailer()
            mismatched = parsed.value != self.event
            if mismatched:
                self.count("mismatched")
            self.close_event(mismatched=mismatched)

    def link_down(self):
        """Rising edge of link_down: the open module is discarded."""
        if self.state == "module":
            for _ in range(self.kept):
                self.count("down_drop")
        self._clear_module(None)
        self.state = "idle"
        self.down = True

    def link_up(self):
        self.down = False

    def run(self, stream):
        for word in stream:
            self.word(word)
        return self


def decode(stream):
    return Decoder().run(stream)


def modules_by_event(items):
    """Group a decoded stream into (event, event flags, [DecodedModule]) in order."""
    events = []
    current = None
    module = None
    for kind, payload in items:
        if kind == words.ITEM_EVENT_HEADER:
            current = {"event": words.field(payload, 23, 0),
                       "header_restored": bool(payload >> 31),
                       "trailer_restored": False, "trailer_mismatched": False,
                       "modules": [], "closed": False}
            events.append(current)
        elif kind == words.ITEM_MODULE_HEADER:
            module = DecodedModule(words.field(payload, 11, 0), [],
                                   bool(words.field(payload, 31, 31)),
                                   bool(words.field(payload, 30, 30)))
            module.expected = words.field(payload, 29, 21)
            current["modules"].append(module)
        elif kind == words.ITEM_HIT:
            module.hits.append(words.parse_hit_payload(payload))
        else:
            current["trailer_restored"] = bool(payload >> 31)
            current["trailer_mismatched"] = bool(words.field(payload, 30, 30))
            current["closed"] = True
    return events
