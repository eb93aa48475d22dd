"""Clustering core of doc/core.rst, pass by pass.

Each pass is worked out from the connected components of the loaded window,
and its cycles come from the closed-form phase costs. coresim.py runs the same
core cycle by cycle, and the two must agree exactly.
"""

from collections import deque, namedtuple

from . import centroid, words
from .words import double_column

CAP = 512
WINDOW_COLUMNS = 8
WINDOW_ROWS = 21
MID_ROW = 10
CELLS = WINDOW_COLUMNS * WINDOW_ROWS
GUARD_END = 10

CHECK_POINTS = ("start", "load", "seed", "blocked", "other", "leftover")

Cluster = namedtuple("Cluster", "word hits split cap")


class CoreInvariantError(AssertionError):
    """The input broke an invariant that doc/core.rst relies on."""


class OriginError(CoreInvariantError):
    """A consumed hit lies left of the window origin."""


class CoreResult:
    def __init__(self, clusters, cycles, cap_point, passes):
        self.clusters = clusters
        self.cycles = cycles
        self.cap_point = cap_point
        self.passes = passes

    @property
    def cap_reached(self):
        return self.cap_point is not None

    @property
    def any_split(self):
        return any(cluster.split for cluster in self.clusters)

    @property
    def words(self):
        return [cluster.word for cluster in self.clusters]

    def key(self):
        """Everything the RTL must reproduce, for model-to-model comparison."""
        return (tuple((cluster.word, tuple(sorted(cluster.hits))) for cluster in self.clusters),
                self.cycles, self.cap_point)


def cell_index(column, row):
    return WINDOW_ROWS * column + row


def neighbors(index):
    column, row = divmod(index, WINDOW_ROWS)
    for dc in (-1, 0, 1):
        for dr in (-1, 0, 1):
            if dc or dr:
                c, r = column + dc, row + dr
                if 0 <= c < WINDOW_COLUMNS and 0 <= r < WINDOW_ROWS:
                    yield WINDOW_ROWS * c + r


def merge_queues(spill, leftover, hits):
    """Old spill and leftover merged by double column, leftover first on a tie.
    Entries are (hit index, mark, from spill)."""
    merged = []
    i = j = 0
    while i < len(spill) or j < len(leftover):
        if i == len(spill):
            take_leftover = True
        elif j == len(leftover):
            take_leftover = False
        else:
            take_leftover = (double_column(hits[leftover[j][0]].column)
                             <= double_column(hits[spill[i][0]].column))
        if take_leftover:
            merged.append((leftover[j][0], leftover[j][1], False))
            j += 1
        else:
            merged.append((spill[i][0], spill[i][1], True))
            i += 1
    return merged


class Window:
    """One pass: origin, loaded cells and the hits seen just outside."""

    def __init__(self, origin_row, origin_column):
        self.origin_row = origin_row
        self.origin_column = origin_column
        self.cells = {}
        self.right_rows = set()
        self.above_columns = set()
        self.below_columns = set()

    def edge_touches(self, index):
        """Module positions of the edge hits next to a window cell."""
        column, row = divmod(index, WINDOW_ROWS)
        touches = []
        if column == WINDOW_COLUMNS - 1:
            for dr in (-1, 0, 1):
                if row + dr in self.right_rows:
                    touches.append((self.origin_row + row + dr, self.origin_column + WINDOW_COLUMNS))
        for edge_row, edge_set in ((0, self.above_columns), (WINDOW_ROWS - 1, self.below_columns)):
            if row != edge_row:
                continue
            outside = -1 if edge_row == 0 else WINDOW_ROWS
            for dc in (-1, 0, 1):
                if column + dc in edge_set:
                    touches.append((self.origin_row + outside, self.origin_column + column + dc))
        return touches

    def spill_edges(self, hit):
        row = hit.row - self.origin_row
        column = hit.column - self.origin_column
        if column == WINDOW_COLUMNS and -1 <= row <= WINDOW_ROWS:
            self.right_rows.add(row)
        elif 0 <= column < WINDOW_COLUMNS:
            if row == -1:
                self.above_columns.add(column)
            elif row == WINDOW_ROWS:
                self.below_columns.add(column)

    def component(self, start, available):
        found = {start}
        frontier = [start]
        while frontier:
            index = frontier.pop()
            for other in neighbors(index):
                if other in available and other not in found:
                    found.add(other)
                    frontier.append(other)
        return found

    def cluster(self, indices, hits, split):
        cells = []
        members = []
        for index in sorted(indices):
            hit_index, mark = self.cells[index]
            column, row = divmod(index, WINDOW_ROWS)
            cells.append((row, column, hits[hit_index].tot))
            members.append(hit_index)
            split = split or mark
        word = centroid.cluster_word(self.origin_row, self.origin_column, cells, split)
        return Cluster(word, members, split, False)


def run(hits, cap=CAP):
    """Cluster one module given as its hits in input-slot order."""
    hits = list(hits)
    clusters = []
    spill = []
    leftover = []
    input_position = 0
    pending_marks = set()
    cycles = 0
    passes = 0

    def flush(point, cells, queue_entries, new_spill):
        nonlocal cycles
        order = list(cells) + list(queue_entries) + list(new_spill)
        order += [(index, False) for index in range(input_position, len(hits))]
        for hit_index, mark in order:
            clusters.append(Cluster(centroid.flushed_word(hits[hit_index], mark),
                                    [hit_index], bool(mark), True))
        cycles += len(order) + 1
        return CoreResult(clusters, cycles, point, passes)

    while True:
        merged = merge_queues(spill, leftover, hits)
        if cycles >= cap:
            return flush("start", [], [(i, m) for i, m, _ in merged], [])

        cycles += 2
        if not merged and input_position == len(hits):
            return CoreResult(clusters, cycles, None, passes)
        passes += 1

        # origin from the first hit
        first = hits[merged[0][0]] if merged else hits[input_position]
        window = Window(first.row - MID_ROW, first.column & ~1)
        new_spill = []
        consumed = 0

        def consume(hit_index, mark):
            hit = hits[hit_index]
            if hit.column < window.origin_column:
                raise OriginError(f"hit {hit} left of origin column {window.origin_column}")
            row = hit.row - window.origin_row
            column = hit.column - window.origin_column
            index = cell_index(column, row)
            if column < WINDOW_COLUMNS and 0 <= row < WINDOW_ROWS and index not in window.cells:
                window.cells[index] = (hit_index, mark)
            else:
                new_spill.append((hit_index, mark))
                window.spill_edges(hit)

        # load
        for hit_index, mark, from_spill in merged:
            if hits[hit_index].column >= window.origin_column + GUARD_END:
                raise CoreInvariantError(f"load would stop on queue entry {hits[hit_index]}")
            if from_spill and (hits[hit_index].row, hits[hit_index].column) in pending_marks:
                mark = True
            consume(hit_index, mark)
            consumed += 1
        while (input_position < len(hits)
               and hits[input_position].column < window.origin_column + GUARD_END):
            consume(input_position, False)
            input_position += 1
            consumed += 1
        cycles += consumed + 1
        if cycles >= cap:
            cells = [window.cells[i] for i in sorted(window.cells)]
            return flush("load", cells, [], new_spill)

        # seed cluster
        marks = set()
        remaining = set(window.cells)
        seed_start = cell_index(first.column - window.origin_column, MID_ROW)
        seed = window.component(seed_start, remaining)
        split = False
        for index in seed:
            touches = window.edge_touches(index)
            if touches:
                split = True
                marks.update(touches)
        clusters.append(window.cluster(seed, hits, split))
        remaining -= seed
        cycles += len(seed) + 1
        if cycles >= cap:
            cells = [window.cells[i] for i in sorted(remaining)]
            return flush("seed", cells, [], new_spill)

        # blocked cells
        distance = {index: 0 for index in remaining if window.edge_touches(index)}
        frontier = deque(distance)
        while frontier:
            index = frontier.popleft()
            for other in neighbors(index):
                if other in remaining and other not in distance:
                    distance[other] = distance[index] + 1
                    frontier.append(other)
        cycles += max(distance.values(), default=0) + 2
        if cycles >= cap:
            cells = [window.cells[i] for i in sorted(remaining)]
            return flush("blocked", cells, [], new_spill)

        # other clusters in order of their first cell
        free = remaining - set(distance)
        while free:
            group = window.component(min(free), free)
            clusters.append(window.cluster(group, hits, False))
            free -= group
            remaining -= group
            cycles += len(group) + 2
            if cycles >= cap:
                cells = [window.cells[i] for i in sorted(remaining)]
                return flush("other", cells, [], new_spill)
        cycles += 1

        # leftover
        leftover = [window.cells[i] for i in sorted(remaining)]
        cycles += len(leftover) + 1
        spill = new_spill
        pending_marks = marks
        if cycles >= cap:
            return flush("leftover", [], leftover, new_spill)


def descriptor_words(module, event_tag, link, blocks):
    return [words.descriptor0(event_tag, link, module.module_id, len(module.hits),
                              module.overflow, module.trailer_restored),
            words.block_list(blocks)]


def done_word(module, result, event_tag, link, blocks):
    return words.done_desc(words.block_list(blocks), event_tag, link, module.module_id,
                           len(result.clusters), module.overflow, module.trailer_restored,
                           result.cap_reached, result.any_split)
