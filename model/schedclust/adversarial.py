"""Adversarial modules (doc/model.rst, "Adversarial modules").

Every generator takes a random.Random and a module ID and returns a Module
whose hits are unordered. The order the core sees comes from the front-end
order and the decoder, so a construction that needs a given seed hit keeps that
hit alone in the lowest double column.
"""

from . import core, frontend, words
from .decoder import HIT_CAP, decode
from .words import COLUMNS, ROWS, Hit, Module


def _hits(rng, positions, tot=None):
    return [Hit(row, column, rng.randrange(16) if tot is None else tot)
            for row, column in positions]


def isolated_band(rng, module_id):
    """256 isolated hits in one 21-row band across the whole module."""
    lattice = [(row, column) for row in range(150, 171, 2) for column in range(0, COLUMNS, 2)]
    return Module(module_id, _hits(rng, rng.sample(lattice, HIT_CAP)))


def dense_pairs(rng, module_id):
    """128 two-hit clusters packed into one band."""
    lattice = [(row, column) for row in range(150, 171, 3) for column in range(0, COLUMNS, 2)]
    positions = []
    for row, column in rng.sample(lattice, HIT_CAP // 2):
        positions += [(row, column), (row + 1, column)]
    return Module(module_id, _hits(rng, positions))


def random_module(rng, module_id, count):
    """count hits on distinct pixels anywhere on the module."""
    positions = set()
    while len(positions) < count:
        positions.add((rng.randrange(ROWS), rng.randrange(COLUMNS)))
    return Module(module_id, _hits(rng, sorted(positions)))


def over_cap(rng, module_id):
    """More hits than the decoder keeps."""
    return random_module(rng, module_id, 300)


def edge_right(rng, module_id):
    """A seed cluster ten columns wide, split at the right edge and flagged on
    both sides, and a second cluster that touches the guard column, is blocked
    and is read whole in the next pass."""
    positions = [(100, column) for column in range(10)]
    positions += [(105, 7), (106, 8)]
    return Module(module_id, _hits(rng, positions))


def edge_above(rng, module_id):
    """A seed cluster that runs out of the window through row origin_row - 1."""
    positions = [(100, 1)] + [(row, 2) for row in range(88, 101)]
    return Module(module_id, _hits(rng, positions))


def edge_below(rng, module_id):
    """A seed cluster that runs out of the window through row origin_row + 21."""
    positions = [(100, 1)] + [(row, 2) for row in range(100, 113)]
    return Module(module_id, _hits(rng, positions))


def edge_corner(rng, module_id):
    """Seed clusters that leave the window only diagonally, through the top
    and the bottom corner of the right edge (right[0] and right[22])."""
    positions = [(100, 1), (99, 2), (98, 3), (97, 4), (96, 5), (95, 6), (94, 7),
                 (93, 7), (92, 7), (91, 7), (90, 7), (89, 8)]
    positions += [(230, 17), (231, 18), (232, 19), (233, 20), (234, 21), (235, 22),
                  (236, 23), (237, 23), (238, 23), (239, 23), (240, 23), (241, 24)]
    return Module(module_id, _hits(rng, positions))


def edge_left_mark(rng, module_id):
    """The far part of a split seed cluster is read in a later pass as an
    ordinary cluster at the left edge of its window, flagged only by its mark."""
    positions = [(100, 1)] + [(100, column) for column in range(2, 10)]
    positions += [(110, 3), (111, 3)]
    return Module(module_id, _hits(rng, positions))


def reload_order(rng, module_id):
    """A leftover hit and a spilled hit of one cluster, reloaded by double
    column so that the pair is never split."""
    return Module(module_id, _hits(rng, [(50, 0), (60, 3), (61, 4)]))


def double_column_pairs(rng, module_id):
    """Two-pixel clusters across double-column, chip and half-module boundaries."""
    positions = [(50, 17), (50, 18), (163, 71), (164, 72), (200, 1), (201, 2),
                 (300, 125), (300, 126), (20, 143), (21, 142)]
    return Module(module_id, _hits(rng, positions))


def module_corners(rng, module_id):
    """Clusters at rows 0 and 327 and columns 0 and 143."""
    positions = [(0, 0), (0, 1), (1, 0), (327, 143), (326, 143), (327, 142),
                 (0, 143), (1, 142), (327, 0), (326, 1), (0, 70), (0, 71),
                 (327, 72), (150, 0), (151, 0), (150, 143), (151, 142)]
    return Module(module_id, _hits(rng, positions, tot=15))


def duplicate_pixel(rng, module_id):
    """The same pixel twice, alone and inside a larger cluster."""
    hits = [Hit(100, 5, 3), Hit(100, 5, 9), Hit(200, 20, 1), Hit(200, 21, 4),
            Hit(201, 21, 7), Hit(200, 21, 12), Hit(260, 40, 0), Hit(260, 40, 0)]
    return Module(module_id, hits)


def empty(rng, module_id):
    return Module(module_id, [])


def column_stack(rng, module_id, columns=4, count=HIT_CAP, lattice=True):
    """Hits in a few columns over all rows. Every pass re-reads all of them,
    so the module runs into the cycle cap."""
    if lattice:
        candidates = [(row, column) for row in range(0, ROWS, 2)
                      for column in range(0, 2 * columns, 2)]
    else:
        candidates = [(row, column) for row in range(ROWS) for column in range(columns)]
    return Module(module_id, _hits(rng, rng.sample(candidates, count)))


ADVERSARIAL = [
    ("isolated_band", isolated_band),
    ("dense_pairs", dense_pairs),
    ("over_cap", over_cap),
    ("edge_right", edge_right),
    ("edge_above", edge_above),
    ("edge_below", edge_below),
    ("edge_corner", edge_corner),
    ("edge_left_mark", edge_left_mark),
    ("reload_order", reload_order),
    ("double_column_pairs", double_column_pairs),
    ("module_corners", module_corners),
    ("duplicate_pixel", duplicate_pixel),
    ("empty", empty),
    ("column_stack", column_stack),
]


def core_order(module, rng):
    """The module as the decoder gives it to a core, cap included."""
    stream = list(frontend.module_words(module.module_id, frontend.frontend_order(module.hits, rng)))
    decoder = decode([words.link_event_header(0)] + stream)
    hits, overflow = decoder_module(decoder)
    return Module(module.module_id, hits, overflow, False)


def decoder_module(decoder):
    hits = []
    overflow = False
    for kind, payload in decoder.items:
        if kind == words.ITEM_MODULE_HEADER:
            overflow = bool(payload >> 31)
        elif kind == words.ITEM_HIT:
            hits.append(words.parse_hit_payload(payload))
    return hits, overflow


def cap_search(rng, module_id, wanted=("load", "seed", "blocked", "other", "leftover"),
               tries=4000, cap=core.CAP):
    """Modules that reach the cycle cap at each kind of check point with hits
    left to flush, found by trying column stacks of varied width and fill. A
    module that reaches the cap with nothing left to flush is kept as well,
    under the name "empty"."""
    found = {}
    for attempt in range(tries):
        if len(found) == len(wanted) + 1:
            break
        columns = rng.randint(2, 10)
        count = rng.randint(20, HIT_CAP)
        lattice = rng.random() < 0.3
        module = core_order(column_stack(rng, module_id, columns, count, lattice), rng)
        result = core.run(module.hits, cap)
        point = result.cap_point
        if point is None:
            continue
        if not any(cluster.cap for cluster in result.clusters):
            point = "empty"
        if point not in found and (point in wanted or point == "empty"):
            found[point] = (module, f"{columns} columns, {count} hits, "
                                    f"{'lattice' if lattice else 'random'}, attempt {attempt}")
    return found


def marked_flush_search(rng, module_id, tries=4000):
    """A capped module whose flush carries a marked hit, so that a forced
    single-hit cluster has both its cap and its split bit."""
    for attempt in range(tries):
        columns = rng.randint(6, 12)
        count = rng.randint(120, HIT_CAP)
        positions = rng.sample([(row, column) for row in range(ROWS) for column in range(columns)],
                               count - 12)
        row = rng.randrange(ROWS)
        positions = sorted(set(positions) | {(row, column) for column in range(12)})
        count = len(positions)
        module = core_order(Module(module_id, _hits(rng, positions)), rng)
        result = core.run(module.hits)
        if any(cluster.cap and cluster.split for cluster in result.clusters):
            return module, f"{columns} columns, {count} hits with a 12-column track, attempt {attempt}"
    return None
