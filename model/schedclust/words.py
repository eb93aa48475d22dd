"""Word formats of doc/formats.rst."""

from collections import namedtuple

ROWS = 328
COLUMNS = 144
LOWER_ROWS = 164
MAX_TOT = 15
SYNC = 0xF1AC3B5D

Hit = namedtuple("Hit", "row column tot")
Module = namedtuple("Module", "module_id hits overflow trailer_restored", defaults=(False, False))


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit bits {high}..{low}")
    return value << low


def double_column(column):
    return column >> 1


# input link words

TYPE_EVENT_HEADER = 0x8
TYPE_MODULE_HEADER = 0x9
TYPE_MODULE_TRAILER = 0xA
TYPE_EVENT_TRAILER = 0xB
TYPE_SYNC = 0xF


def link_hit(row, column, tot):
    return put(row, 30, 22) | put(column, 21, 14) | put(tot, 13, 10)


def link_event_header(event):
    return put(TYPE_EVENT_HEADER, 31, 28) | put(event & 0xFFFFFF, 23, 0)


def link_module_header(module_id):
    return put(TYPE_MODULE_HEADER, 31, 28) | put(module_id, 11, 0)


def link_module_trailer(module_id):
    return put(TYPE_MODULE_TRAILER, 31, 28) | put(module_id, 11, 0)


def link_event_trailer(event):
    return put(TYPE_EVENT_TRAILER, 31, 28) | put(event & 0xFFFFFF, 23, 0)


LinkWord = namedtuple("LinkWord", "kind value hit")


def parse_link_word(word):
    """Classify a link word as hit, event_header, module_header,
    module_trailer, event_trailer, sync or malformed."""
    if not 0 <= word <= 0xFFFFFFFF:
        raise ValueError(f"not a 32-bit word: {word:#x}")
    if not word >> 31:
        row, column, tot = field(word, 30, 22), field(word, 21, 14), field(word, 13, 10)
        if row >= ROWS or column >= COLUMNS or field(word, 9, 0):
            return LinkWord("malformed", 0, None)
        return LinkWord("hit", 0, Hit(row, column, tot))
    kind = field(word, 31, 28)
    if kind == TYPE_EVENT_HEADER:
        return LinkWord("event_header", field(word, 23, 0), None)
    if kind == TYPE_MODULE_HEADER:
        return LinkWord("module_header", field(word, 11, 0), None)
    if kind == TYPE_MODULE_TRAILER:
        return LinkWord("module_trailer", field(word, 11, 0), None)
    if kind == TYPE_EVENT_TRAILER:
        return LinkWord("event_trailer", field(word, 23, 0), None)
    if word == SYNC:
        return LinkWord("sync", 0, None)
    return LinkWord("malformed", 0, None)


def event_difference(newer, older):
    """Signed difference of two event numbers modulo 2^24."""
    difference = (newer - older) & 0xFFFFFF
    return difference - (1 << 24) if difference >> 23 else difference


# decoded module stream

ITEM_EVENT_HEADER = 0
ITEM_MODULE_HEADER = 1
ITEM_HIT = 2
ITEM_EVENT_TRAILER = 3


def item_event_header(event, restored=False):
    return ITEM_EVENT_HEADER, put(int(restored), 31, 31) | put(event, 23, 0)


def item_module_header(hit_count, module_id, overflow=False, trailer_restored=False):
    payload = (put(int(overflow), 31, 31) | put(int(trailer_restored), 30, 30)
               | put(hit_count, 29, 21) | put(module_id, 11, 0))
    return ITEM_MODULE_HEADER, payload


def hit_payload(row, column, tot):
    return put(row, 20, 12) | put(column, 11, 4) | put(tot, 3, 0)


def item_hit(hit):
    return ITEM_HIT, hit_payload(*hit)


def item_event_trailer(event, restored=False, mismatched=False):
    return (ITEM_EVENT_TRAILER,
            put(int(restored), 31, 31) | put(int(mismatched), 30, 30) | put(event, 23, 0))


def parse_hit_payload(payload):
    return Hit(field(payload, 20, 12), field(payload, 11, 4), field(payload, 3, 0))


def item_word(item):
    kind, payload = item
    return (kind << 32) | payload


# core input port

def descriptor0(event_tag, link, module_id, hit_count, overflow=False, trailer_restored=False):
    return (put(event_tag, 31, 28) | put(link, 27, 26) | put(int(overflow), 25, 25)
            | put(int(trailer_restored), 24, 24) | put(module_id, 23, 12) | put(hit_count, 8, 0))


def block_list(blocks):
    if len(blocks) > 8:
        raise ValueError("at most eight blocks")
    word = 0
    for index, block in enumerate(blocks):
        word |= put(block, 4 * index + 3, 4 * index)
    return word


def blocks_owned(hit_count):
    return max(1, -(-hit_count // 32))


def parse_descriptor0(word):
    return {
        "event_tag": field(word, 31, 28),
        "link": field(word, 27, 26),
        "overflow": field(word, 25, 25),
        "trailer_restored": field(word, 24, 24),
        "module_id": field(word, 23, 12),
        "hit_count": field(word, 8, 0),
    }


# core output

def cluster_word(split, cap, row16, col16, hit_count):
    return (put(int(split), 30, 30) | put(int(cap), 29, 29) | put(row16, 28, 16)
            | put(col16, 15, 4) | put(min(hit_count, 15), 3, 0))


def parse_cluster_word(word):
    return {
        "split": field(word, 30, 30),
        "cap": field(word, 29, 29),
        "row16": field(word, 28, 16),
        "col16": field(word, 15, 4),
        "count": field(word, 3, 0),
    }


def done_desc(blocks, event_tag, link, module_id, cluster_count,
              overflow=False, trailer_restored=False, cap=False, any_split=False):
    low = (put(event_tag, 31, 28) | put(link, 27, 26) | put(int(overflow), 25, 25)
           | put(int(trailer_restored), 24, 24) | put(module_id, 23, 12)
           | put(int(cap), 11, 11) | put(int(any_split), 10, 10) | put(cluster_count, 8, 0))
    return (put(blocks, 31, 0) << 32) | low


# output link words

def out_event_header(event):
    return put(TYPE_EVENT_HEADER, 31, 28) | put(event & 0xFFFFFF, 23, 0)


def out_module_header(link, module_id, cluster_count, overflow=False, cap=False,
                      trailer_restored=False):
    return (put(TYPE_MODULE_HEADER, 31, 28) | put(link, 27, 26) | put(int(overflow), 25, 25)
            | put(int(cap), 24, 24) | put(int(trailer_restored), 23, 23)
            | put(cluster_count, 20, 12) | put(module_id, 11, 0))


def out_event_trailer(members, errors, overflow, skipped, cap, modules_sent, event):
    return (put(TYPE_EVENT_TRAILER, 31, 28) | put(members, 27, 24) | put(errors, 23, 20)
            | put(int(overflow), 19, 19) | put(int(skipped), 18, 18) | put(int(cap), 17, 17)
            | put(modules_sent & 0xFF, 15, 8) | put(event & 0xFF, 7, 0))


# lane order

def input_lane_nibbles(word):
    """Bit time t carries bits 28-4t+3 .. 28-4t, lane k on bit k of the nibble."""
    return [(word >> (28 - 4 * time)) & 0xF for time in range(8)]


def input_word_from_nibbles(nibbles):
    word = 0
    for nibble in nibbles:
        word = (word << 4) | nibble
    return word


def output_lane_bytes(word):
    return [(word >> (24 - 8 * time)) & 0xFF for time in range(4)]


def output_word_from_bytes(values):
    word = 0
    for value in values:
        word = (word << 8) | value
    return word
