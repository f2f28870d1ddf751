"""Bit-exact reference model of clu_top and its eight clu_wedge partitions."""

import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "clu_pkg.sv"

GRID = 32
MASK64 = (1 << 64) - 1


# package parameters

def parse_number(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d*)'([dhbo])([0-9a-fA-F]+)", text)
    if match:
        base = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(2)]
        return int(match.group(3), base)
    return int(text)


class Parameters:
    """Every localparam of clu_pkg, as attributes."""

    def __init__(self, path=PACKAGE_PATH):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        pattern = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
        self.values = {}
        for name, value in re.findall(pattern, text):
            self.values[name] = parse_number(value)
        for name, value in self.values.items():
            setattr(self, name, value)

        payload = (10 + self.COUNT_BITS + self.SUM_E_BITS + self.SUM_ERZ_BITS + self.SUM_EPHI_BITS
                   + self.SUM_ELAYER_BITS + self.SUM_ELAYER2_BITS + 1)
        if payload != 190:
            raise ValueError(f"cluster payload is {payload} bits, the word format needs 190")
        if self.NUM_SEEDS > 31:
            raise ValueError("NUM_SEEDS does not fit the 5-bit clusters field")


# settings

@dataclass(frozen=True)
class Settings:
    hist_shift: int = 4
    seed_threshold: int = 1024
    radius_sq: int = 2048

    @classmethod
    def from_registers(cls, hist_shift, seed_threshold, radius_sq):
        # The register stores a HIST_SHIFT below 2 as 2.
        hist_shift &= 0xF
        return cls(max(hist_shift, 2), seed_threshold & 0x3FFFF, radius_sq & 0xFFFF)


# trigger cells

def pack_cell(energy, rz, phi, layer):
    assert 0 <= energy < (1 << 18) and 0 <= rz < (1 << 12) and 0 <= layer < 64
    return (energy << 30) | (rz << 18) | ((phi & 0xFFF) << 6) | layer


def unpack_cell(word):
    """Fields of a 48-bit cell word, with phi read as 12-bit two's complement."""
    energy = (word >> 30) & 0x3FFFF
    rz = (word >> 18) & 0xFFF
    phi = (word >> 6) & 0xFFF
    if phi >= 2048:
        phi -= 4096
    layer = word & 0x3F
    return energy, rz, phi, layer


def route(word, params):
    """Wedge entries of one input cell: a list of (wedge, 48-bit word with local phi)."""
    energy, rz, phi, layer = unpack_cell(word)
    phi &= 0xFFF
    wedge = phi >> 9
    local = phi & 0x1FF
    entries = [(wedge, pack_cell(energy, rz, local, layer))]
    if wedge > 0 and local < params.BOUNDARY_WIDTH:
        entries.append((wedge - 1, pack_cell(energy, rz, local + 512, layer)))
    if wedge < params.NUM_WEDGES - 1 and local >= 512 - params.BOUNDARY_WIDTH:
        entries.append((wedge + 1, pack_cell(energy, rz, local - 512, layer)))
    return entries


# stimulus

@dataclass
class Cycle:
    lane0: int = None
    lane1: int = None
    last: bool = False
    idle0: int = 0
    idle1: int = 0

    def encode(self):
        """Stimulus line: cell_last, lane valids and lane data, idle data on an idle lane."""
        value = int(self.last) << 98
        if self.lane1 is not None:
            value |= (1 << 97) | (self.lane1 << 48)
        else:
            value |= self.idle1 << 48
        if self.lane0 is not None:
            value |= (1 << 96) | self.lane0
        else:
            value |= self.idle0
        return value


@dataclass
class Event:
    window: int
    number: int
    admitted: bool
    settings: Settings = None
    dropped: list = field(default_factory=list)
    cells: list = field(default_factory=list)
    results: list = field(default_factory=list)
    words: list = field(default_factory=list)
    last_cycle: int = 0


# top: router and wedge FIFOs, cycle by cycle

def run_router(cycles, params, refused=()):
    """Feed the stimulus through the router and FIFOs and return per window
    (admitted, dropped per wedge, cell_last cycle) and per wedge the cell lists of
    the admitted events in the order the wedge receives them."""
    wedges = params.NUM_WEDGES
    fifos = [deque() for _ in range(wedges)]
    open_lists = [[] for _ in range(wedges)]
    closed = [[] for _ in range(wedges)]
    windows = []

    window = 0
    admitted = window not in refused
    written = [0] * wedges
    dropped = [0] * wedges

    def read():
        for w in range(wedges):
            if fifos[w]:
                word, last = fifos[w].popleft()
                if word is not None:
                    open_lists[w].append(word)
                if last:
                    closed[w].append(open_lists[w])
                    open_lists[w] = []

    for index, cycle in enumerate(cycles):
        read()

        if admitted:
            arrivals = [[] for _ in range(wedges)]
            for word in (cycle.lane0, cycle.lane1):
                if word is not None:
                    for w, local in route(word, params):
                        arrivals[w].append(local)
            for w in range(wedges):
                kept = 0
                occupancy = len(fifos[w])
                for local in arrivals[w]:
                    if occupancy + kept < params.FIFO_DEPTH - 1 and written[w] < params.CELL_CAP:
                        fifos[w].append([local, False])
                        kept += 1
                        written[w] += 1
                    else:
                        dropped[w] += 1
                if cycle.last:
                    if kept:
                        fifos[w][-1][1] = True
                    else:
                        fifos[w].append([None, True])
                assert len(fifos[w]) <= params.FIFO_DEPTH

        if cycle.last:
            windows.append((admitted, dropped, index))
            window += 1
            admitted = window not in refused
            written = [0] * wedges
            dropped = [0] * wedges

    while any(fifos):
        read()

    if any(open_lists):
        raise ValueError("stimulus ends inside an event window")
    return windows, closed


# wedge: one event

def fill(cells, settings, params):
    top = (1 << params.BIN_BITS) - 1
    hist = [[0] * GRID for _ in range(GRID)]
    for word in cells:
        energy, rz, phi, _ = unpack_cell(word)
        row = rz >> 7
        column = (phi + 256) >> 5
        hist[row][column] = min(top, hist[row][column] + (energy >> settings.hist_shift))
    return hist


def smooth(hist):
    def h(r, c):
        return hist[r][c] if 0 <= r < GRID and 0 <= c < GRID else 0

    smoothed = [[0] * GRID for _ in range(GRID)]
    for r in range(GRID):
        for c in range(GRID):
            edges = h(r - 1, c) + h(r + 1, c) + h(r, c - 1) + h(r, c + 1)
            corners = h(r - 1, c - 1) + h(r - 1, c + 1) + h(r + 1, c - 1) + h(r + 1, c + 1)
            smoothed[r][c] = (4 * h(r, c) + 2 * edges + corners) >> 2
    return smoothed


def find_seeds(smoothed, settings):
    """Every seed in scan order, before the NUM_SEEDS cut."""
    def s(r, c):
        return smoothed[r][c] if 0 <= r < GRID and 0 <= c < GRID else 0

    seeds = []
    for r in range(GRID):
        for c in range(8, 24):
            value = smoothed[r][c]
            if value <= settings.seed_threshold:
                continue
            before = (s(r - 1, c - 1), s(r - 1, c), s(r - 1, c + 1), s(r, c - 1))
            after = (s(r, c + 1), s(r + 1, c - 1), s(r + 1, c), s(r + 1, c + 1))
            if all(value > other for other in before) and all(value >= other for other in after):
                seeds.append((r, c))
    return seeds


def distance(word, seed):
    _, rz, phi, _ = unpack_cell(word)
    r, c = seed
    dr = (rz >> 2) - (32 * r + 16)
    dp = phi - (32 * (c - 8) + 16)
    return dr * dr + dp * dp


def assign(word, seeds, settings):
    """Index of the seed that the cell joins, or None."""
    best = None
    best_distance = None
    for k, seed in enumerate(seeds):
        d = distance(word, seed)
        if best is None or d < best_distance:
            best = k
            best_distance = d
    if best is None or best_distance > settings.radius_sq:
        return None
    return best


@dataclass
class Cluster:
    row: int
    column: int
    count: int = 0
    sum_e: int = 0
    sum_erz: int = 0
    sum_ephi: int = 0
    sum_elayer: int = 0
    sum_elayer2: int = 0

    def add(self, word):
        energy, rz, phi, layer = unpack_cell(word)
        self.count += 1
        self.sum_e += energy
        self.sum_erz += energy * rz
        self.sum_ephi += energy * (phi + 64)
        self.sum_elayer += energy * layer
        self.sum_elayer2 += energy * layer * layer


@dataclass
class WedgeResult:
    cells: int
    unassigned: int
    seeds_found: int
    clusters: list


def process_wedge_event(cells, settings, params):
    """Fill, seed, assign and accumulate one event of one wedge."""
    assert len(cells) <= params.CELL_CAP
    hist = fill(cells, settings, params)
    found = find_seeds(smooth(hist), settings)
    seeds = found[:params.NUM_SEEDS]
    clusters = [Cluster(r, c) for r, c in seeds]
    unassigned = 0
    for word in cells:
        k = assign(word, seeds, settings)
        if k is None:
            unassigned += 1
        else:
            clusters[k].add(word)
    sent = [cluster for cluster in clusters if cluster.count > 0]
    return WedgeResult(len(cells), unassigned, len(found), sent)


# output words

def pack_fields(fields):
    value = 0
    for item, width in fields:
        if not 0 <= item < (1 << width):
            raise OverflowError(f"{item} does not fit {width} bits")
        value = (value << width) | item
    return value


def cluster_words(cluster, params):
    payload = pack_fields([
        (cluster.row, 5),
        (cluster.column, 5),
        (cluster.count, params.COUNT_BITS),
        (cluster.sum_e, params.SUM_E_BITS),
        (cluster.sum_erz, params.SUM_ERZ_BITS),
        (cluster.sum_ephi, params.SUM_EPHI_BITS),
        (cluster.sum_elayer, params.SUM_ELAYER_BITS),
        (cluster.sum_elayer2, params.SUM_ELAYER2_BITS),
        (0, 1),
    ])
    return [(params.WORD_CLUSTER << 62) | (payload >> 128), (payload >> 64) & MASK64, payload & MASK64]


def wedge_trailer(wedge, number, result, params):
    return pack_fields([
        (params.WORD_WEDGE_TRAILER, 2),
        (wedge, 3),
        (0, 1),
        (number, 8),
        (len(result.clusters), 5),
        (result.cells, 9),
        (result.unassigned, 9),
        (result.seeds_found, 10),
        (0, 17),
    ])


def event_trailer(number, clusters, dropped, params):
    return pack_fields([
        (params.WORD_EVENT_TRAILER, 2),
        (number, 8),
        (0, 8),
        (clusters, 8),
        (min(dropped, 2047), 11),
        (0, 27),
    ])


# whole design

def run_model(cycles, settings, params=None, refused=(), first_event=0):
    """Expected output of a stimulus.

    settings is one Settings for every event or a list indexed by window.
    refused holds the window indices that the top refuses. Each admitted event
    gets its words as (clu_last, clu_data) pairs."""
    params = params or Parameters()
    windows, closed = run_router(cycles, params, refused)
    events = []
    admitted_index = 0
    for window, (admitted, dropped, last_cycle) in enumerate(windows):
        number = (first_event + window) & 0xFF
        event = Event(window, number, admitted, dropped=dropped, last_cycle=last_cycle)
        events.append(event)
        if not admitted:
            continue
        event.settings = settings[window] if isinstance(settings, (list, tuple)) else settings
        total = 0
        for w in range(params.NUM_WEDGES):
            cells = closed[w][admitted_index]
            result = process_wedge_event(cells, event.settings, params)
            event.cells.append(cells)
            event.results.append(result)
            for cluster in result.clusters:
                event.words.extend((0, word) for word in cluster_words(cluster, params))
            event.words.append((0, wedge_trailer(w, number, result, params)))
            total += len(result.clusters)
        event.words.append((1, event_trailer(number, total, sum(dropped), params)))
        admitted_index += 1
    for w in range(params.NUM_WEDGES):
        assert len(closed[w]) == admitted_index
    return events
