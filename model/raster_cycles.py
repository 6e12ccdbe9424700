#!/usr/bin/env python3
# Rasterizer throughput model

import argparse
import collections
import random
import sys
import time

import gen_cases
import pec_model as pm

HALF = 5
PERIOD_MIN = 16
FLOOR_LIMIT = 27000

# rasterizer and shot store
RECORD_QUEUE = 4
STORE_CREDITS = 4
STORE_LATENCY = 4
WINDOW_AHEAD = 2

# store clients, in the order of their rotating priority
UPDATE_WRITE = 0
RASTER_READ = 1
UPDATE_READ = 2

# updater
EXPOSURE_LAG = 150
RESULT_LAG = 16
RESULT_ROOM = 2
EXPOSURE_AHEAD = 8

# Intake and output lags, fitted to the single-tile span. Neither moves a steady-state figure.
FILL_LAG = 3
OUTPUT_LAG = 1

NEVER = 1 << 60

VARIANTS = {
    "baseline": {},
    "prefetch": {"prefetch": 4, "skip_cleared": True},
    "prefetch-lanes": {"prefetch": 4, "skip_cleared": True, "lane_queue": 4},
    "carry": {"carry": True},
    "carry-prefetch": {"carry": True, "prefetch": 4, "skip_cleared": True},
    "carry-prefetch-lanes": {"carry": True, "prefetch": 4, "skip_cleared": True, "lane_queue": 4},
}


class Shot:
    __slots__ = ("excluded", "row", "row_next", "col", "col_next", "two_beats", "need", "release",
                 "straddle")


class Tile:
    def __init__(self, cols, rows, words):
        self.cols = cols
        self.rows = rows
        self.offered = len(words)
        self.period = max(cols, PERIOD_MIN)
        self.words = (cols - 1) // 4 + 1
        self.shots = []
        last_row = 0
        for word in words[:pm.MAX_SHOTS]:
            x = word & 0x7FF
            y = (word >> 16) & 0x3FF
            width = ((word >> 32) & 0xF) + 1
            height = ((word >> 36) & 0xF) + 1
            shot = Shot()
            shot.col = x >> 4
            shot.row = y >> 4
            shot.excluded = shot.col >= cols or shot.row >= rows or shot.row < last_row
            if not shot.excluded:
                last_row = shot.row
            shot.col_next = (x & 15) + width > 16 and shot.col < cols - 1
            shot.row_next = (y & 15) + height > 16 and shot.row < rows - 1
            shot.two_beats = shot.col_next and shot.col % 4 == 3
            shot.need = min(shot.row + 2, rows)
            shot.release = max(shot.row - 1, 0)
            shot.straddle = not gen_cases.one_word(word, cols)
            self.shots.append(shot)


class Updater:
    def __init__(self, engine):
        self.engine = engine
        self.jobs = engine.jobs
        self.job = 0
        self.busy = False
        self.release_row = 0
        self.release_stage = [None, None]
        self.ew_written = 0
        self.ew_history = [0, 0]

    def start(self):
        self.busy = True
        self.request_count = 0
        self.credits = 0
        self.store_out = collections.deque()
        self.stages = [None, None, None]
        self.gate = None
        self.phase = 0
        self.gate_count = 0
        self.results = collections.deque()
        self.result_count = 0
        self.exit_count = 0

    def requests(self):
        requests = [None, None, None]
        if not self.busy:
            return requests
        tile, _ = self.jobs[self.job]
        bank = self.job // 3 % 2
        if self.job % 3 != 2 and self.result_count and self.exit_count < len(tile.shots):
            if not tile.shots[self.exit_count].excluded:
                requests[UPDATE_WRITE] = bank * 2 + self.exit_count % 2
        if self.request_count < len(tile.shots) and self.credits < STORE_CREDITS:
            requests[UPDATE_READ] = bank * 2 + self.request_count % 2
        return requests

    def step(self, cycle, write_granted, read_granted):
        engine = self.engine
        due = engine.exposure_due
        while due and due[0] <= cycle:
            due.popleft()
            self.ew_written += 1
        ew_seen = self.ew_history[1]
        self.ew_history = [self.ew_written, self.ew_history[0]]
        candidate = None

        if self.job >= len(self.jobs):
            return
        tile, base = self.jobs[self.job]
        shots = tile.shots
        if not self.busy:
            if engine.filled_at[self.job // 3] <= cycle:
                self.start()
            return

        # result queue: write back, or send out in the last pass
        popped = 0
        if self.result_count and self.exit_count < len(shots):
            shot = shots[self.exit_count]
            if self.job % 3 == 2 or shot.excluded or write_granted:
                popped = 1
                engine.written[self.job][self.exit_count] = cycle + 1
                if self.job % 3 == 2 and self.exit_count == len(shots) - 1:
                    engine.last_word[self.job // 3] = cycle + OUTPUT_LAG
                self.exit_count += 1

        # gate: a shot whose samples straddle two exposure words reads in two cycles
        room = self.result_count < RESULT_ROOM
        leave = False
        if self.gate is not None:
            shot = self.gate
            ready = ew_seen >= base + shot.need
            if shot.excluded:
                leave = room
            elif shot.straddle and not engine.one_word:
                if self.phase == 0:
                    if ready:
                        self.phase = 1
                else:
                    leave = room
            else:
                leave = room and ready
            if not shot.excluded:
                candidate = base + shot.release
        if self.gate_count == len(shots):
            candidate = base + tile.rows

        # fetch, offset and clamp stages ahead of the gate
        take = [False, False, False]
        moving = self.gate is None or leave
        for index in (2, 1, 0):
            take[index] = self.stages[index] is None or moving
            moving = take[index]
        if leave:
            self.results.append(cycle + RESULT_LAG)
            self.gate_count += 1
        if leave or self.gate is None:
            self.gate = self.stages[2]
            self.phase = 0
        for index in (2, 1):
            if take[index]:
                self.stages[index] = self.stages[index - 1]
        if take[0]:
            arrived = self.store_out and self.store_out[0][0] <= cycle
            self.stages[0] = self.store_out.popleft()[1] if arrived else None
            if arrived:
                self.credits -= 1
        if read_granted:
            self.store_out.append((cycle + STORE_LATENCY, shots[self.request_count]))
            self.request_count += 1
            self.credits += 1

        # result count
        pushed = 1 if self.results and self.results[0] <= cycle else 0
        if pushed:
            self.results.popleft()
        self.result_count += pushed - popped

        # release moves forward only
        self.release_stage.append(candidate)
        staged = self.release_stage.pop(0)
        if staged is not None and staged > self.release_row:
            self.release_row = staged

        # finish once every shot has left and every exposure row is written
        if self.exit_count == len(shots) and self.ew_history[1] >= base + tile.rows:
            index = self.job // 3
            if self.job % 3 == 2:
                if not shots:
                    engine.last_word[index] = cycle
                if index + 2 < len(engine.tiles):
                    opened = max(engine.header_at[index + 1] + engine.tiles[index + 1].offered + 2, cycle + 3)
                    engine.open_tile(index + 2, opened)
            self.busy = False
            self.job += 1


class Engine:
    def __init__(self, tiles, prefetch=0, skip_cleared=False, lane_queue=0, carry=False, one_word=False):
        self.tiles = tiles
        self.prefetch = prefetch
        self.skip_cleared = skip_cleared
        self.lane_queue = lane_queue
        self.carry = carry
        self.one_word = one_word

        # jobs, three a tile, rows numbered globally
        self.jobs = []
        base = 0
        for tile in tiles:
            for _ in range(3):
                self.jobs.append((tile, base))
                base += tile.rows
        self.row_job = []
        for index, (tile, base) in enumerate(self.jobs):
            self.row_job.extend([index] * tile.rows)
        self.written = [[NEVER] * len(tile.shots) for tile, _ in self.jobs]

        # intake
        self.header_at = [NEVER] * len(tiles)
        self.filled_at = [NEVER] * len(tiles)
        self.last_word = [NEVER] * len(tiles)
        self.open_tile(0, 0)
        if len(tiles) > 1:
            self.open_tile(1, self.header_at[0] + tiles[0].offered + 2)

        # rasterizer
        self.ras_job = 0
        self.ras_running = False
        self.req_count = 0
        self.rsp_count = 0
        self.credits = 0
        self.store_out = collections.deque()
        self.queue = collections.deque()
        self.dec = None
        self.mul = None
        self.req = None
        self.beat = 0
        self.last_write = {}
        self.pending_write = {}
        self.lanes = [collections.deque(), collections.deque()]
        self.ras_done_row = 0
        self.cleared = [[True] * 64 for _ in range(2)]

        # row filter
        self.rf_job = 0
        self.rf_row = 0
        self.next_density = 0
        self.next_exposure = 0
        self.row_end = 0
        self.row_start = None
        self.row_global = None
        self.row_words = 0
        self.read_row = 0
        self.read_history = [0, 0, 0]
        self.fetch_row = 0
        self.fetch_word = 0
        self.fetched = 0
        self.consumed = 0
        self.exposure_due = collections.deque()

        # shot store and updater
        self.first_client = [0, 0, 0, 0]
        self.updater = Updater(self)

    def open_tile(self, index, cycle):
        self.header_at[index] = cycle
        self.filled_at[index] = cycle + self.tiles[index].offered + 1 + FILL_LAG

    # rasterizer beats: one or two, each a tuple of (lane, address) pairs
    def make_req(self, shot, base):
        row = base + shot.row
        lanes = [(row & 1, (row >> 1 & 1) * 32)]
        if shot.row_next:
            lanes.append(((row + 1) & 1, ((row + 1) >> 1 & 1) * 32))
        word = shot.col >> 2
        beats = [tuple((lane, slot + word) for lane, slot in lanes)]
        if shot.two_beats and not self.carry:
            beats.append(tuple((lane, slot + word + 1) for lane, slot in lanes))
        return (row, beats)

    def needs_read(self, lane, address):
        if self.last_write.get(lane) == address:
            return False
        return not (self.skip_cleared and self.cleared[lane][address])

    def step(self, cycle):
        jobs = self.jobs

        # row filter: the row being streamed and its read slot
        rf_take = None
        rf_urgent = None
        if self.row_start is not None:
            offset = cycle - self.row_start - 1
            if offset >= 0 and offset % 4 == 0 and offset // 4 < self.row_words:
                word = offset // 4
                lane = self.row_global & 1
                if self.prefetch:
                    if self.consumed_word_fetched(self.row_global, word):
                        self.consumed += 1
                    else:
                        rf_urgent = (lane, (self.row_global >> 1 & 1) * 32 + word)
                else:
                    rf_take = (lane, (self.row_global >> 1 & 1) * 32 + word)
        if rf_urgent is not None:
            rf_take = rf_urgent
        taken_lane = rf_take[0] if rf_take is not None else None

        # row filter: start a row
        start = False
        if self.rf_job < len(jobs) and cycle >= self.row_end:
            tile, base = jobs[self.rf_job]
            if self.filled_at[self.rf_job // 3] <= cycle:
                density = self.rf_row < tile.rows
                exposure = self.rf_row >= HALF
                density_ok = not density or self.ras_done_row > self.next_density
                exposure_ok = not exposure or self.next_exposure - self.updater.release_row < EXPOSURE_AHEAD
                start = density_ok and exposure_ok

        # rasterizer: the beat in the request stage
        window = self.read_history[2] + WINDOW_AHEAD
        fire = False
        issued = {}
        if self.lane_queue:
            dispatch = False
            req = self.req
            if req is not None and req[0] <= window:
                room = True
                counts = [0, 0]
                for beat in req[1]:
                    for lane, _ in beat:
                        counts[lane] += 1
                for lane in (0, 1):
                    if len(self.lanes[lane]) + counts[lane] > self.lane_queue:
                        room = False
                dispatch = room
            for lane in (0, 1):
                queue = self.lanes[lane]
                if queue:
                    address, _ = queue[0]
                    if not (self.needs_read(lane, address) and taken_lane == lane):
                        queue.popleft()
                        issued[lane] = address
            req_done = dispatch
            if dispatch:
                for beat in req[1]:
                    for lane, address in beat:
                        self.lanes[lane].append((address, req[0]))
        else:
            req = self.req
            if req is not None and req[0] <= window:
                lanes = req[1][self.beat]
                fire = True
                for lane, address in lanes:
                    if taken_lane == lane and self.needs_read(lane, address):
                        fire = False
                if fire:
                    for lane, address in lanes:
                        issued[lane] = address
            req_done = fire and self.beat == len(req[1]) - 1

        # row filter: prefetch into idle read slots of its lane
        if self.prefetch and rf_urgent is None:
            queued = self.fetched - self.consumed
            if queued < self.prefetch and self.fetch_row < self.ras_done_row and self.fetch_row < len(self.row_job):
                lane = self.fetch_row & 1
                if lane not in issued:
                    rf_take = (lane, (self.fetch_row >> 1 & 1) * 32 + self.fetch_word)

        # rasterizer: job end and record fetch
        ras_tile, ras_base = jobs[self.ras_job] if self.ras_job < len(jobs) else (None, 0)
        shot_count = len(ras_tile.shots) if ras_tile else 0
        pipe_empty = not self.queue and self.dec is None and self.mul is None and self.req is None
        if self.lane_queue:
            pipe_empty = pipe_empty and not self.lanes[0] and not self.lanes[1]
        job_end = self.ras_running and self.rsp_count == shot_count and pipe_empty

        requests = self.updater.requests()
        if self.ras_running and self.req_count < shot_count and self.credits < STORE_CREDITS:
            if self.ras_job % 3 == 0 or self.written[self.ras_job - 1][self.req_count] <= cycle:
                requests[RASTER_READ] = (self.ras_job // 3 % 2) * 2 + self.req_count % 2
        granted = self.arbitrate(requests)
        accept = granted[RASTER_READ]

        take = None
        if self.store_out and self.store_out[0][0] <= cycle and len(self.queue) < RECORD_QUEUE:
            take = self.store_out.popleft()[1]

        # rasterizer: pipeline moves
        req_load = self.req is None or req_done
        mul_load = req_load or self.mul is None
        dec_load = mul_load or self.dec is None
        old_req = self.req
        if req_load:
            self.req = self.mul
            self.beat = 0
        elif fire:
            self.beat += 1
        if mul_load:
            self.mul = None if self.dec is None else self.make_req(self.dec, ras_base)
        if dec_load:
            self.dec = self.queue.popleft() if self.queue else None
        if take is not None:
            self.rsp_count += 1
            self.credits -= 1
            if not take.excluded:
                self.queue.append(take)
        if accept:
            self.store_out.append((cycle + STORE_LATENCY, ras_tile.shots[self.req_count]))
            self.req_count += 1
            self.credits += 1

        # rasterizer: claimed rows
        if job_end:
            self.ras_done_row = ras_base + ras_tile.rows
        else:
            pending = [old_req[0]] if old_req is not None else []
            if self.lane_queue:
                for queue in self.lanes:
                    if queue:
                        pending.append(queue[0][1])
            if pending:
                self.ras_done_row = min(pending)

        # row buffer: flags and writes
        for lane, address in self.pending_write.items():
            self.cleared[lane][address] = False
        self.pending_write = issued
        self.last_write = issued
        if rf_take is not None:
            lane, address = rf_take
            self.cleared[lane][address] = True

        # row filter: read count
        if rf_take is not None:
            if self.prefetch:
                self.fetched += 1
                self.fetch_word += 1
                if rf_urgent is not None:
                    self.consumed += 1
                if self.fetch_word == self.jobs[self.row_job[self.fetch_row]][0].words:
                    self.fetch_row += 1
                    self.fetch_word = 0
                    self.read_row += 1
            elif (rf_take[1] & 31) == self.row_words - 1:
                self.read_row += 1

        # row filter: advance the job pointer
        if start:
            tile, base = jobs[self.rf_job]
            self.row_end = cycle + tile.period
            if self.rf_row < tile.rows:
                self.row_start = cycle
                self.row_global = self.next_density
                self.row_words = tile.words
                self.next_density += 1
            else:
                self.row_start = None
            if self.rf_row >= HALF:
                self.exposure_due.append(cycle + EXPOSURE_LAG)
                self.next_exposure += 1
            self.rf_row += 1
            if self.rf_row == tile.rows + HALF:
                self.rf_row = 0
                self.rf_job += 1

        # rasterizer: job sequence
        if job_end:
            self.ras_running = False
            self.ras_job += 1
            self.req_count = 0
            self.rsp_count = 0
        elif not self.ras_running and self.ras_job < len(jobs):
            if self.ras_job % 3 != 0 or self.filled_at[self.ras_job // 3] <= cycle:
                self.ras_running = True

        self.read_history = [self.read_row, self.read_history[0], self.read_history[1]]

        self.updater.step(cycle, granted[UPDATE_WRITE], granted[UPDATE_READ])

    def arbitrate(self, requests):
        granted = [False, False, False]
        for macro in set(m for m in requests if m is not None):
            first = self.first_client[macro]
            for rank in range(3):
                client = (first + rank) % 3
                if requests[client] == macro:
                    granted[client] = True
                    self.first_client[macro] = (client + 1) % 3
                    break
        return granted

    def consumed_word_fetched(self, row, word):
        return (self.fetch_row, self.fetch_word) > (row, word)

    def run(self, limit=2000000):
        cycle = 0
        while self.updater.job < len(self.jobs):
            self.step(cycle)
            cycle += 1
            if cycle > limit:
                raise RuntimeError(f"no progress after {limit} cycles (rasterizer job {self.ras_job}, "
                                   f"row filter job {self.rf_job}, updater job {self.updater.job})")
        return cycle


# tiles

class Recorder:
    def __init__(self):
        self.tiles = []

    def tile(self, cols, rows, words, target_select=0, **pauses):
        self.tiles.append(Tile(cols, rows, words))

    def __getattr__(self, name):
        return lambda *args, **kwargs: None


def bench_tiles(run):
    function, seed = gen_cases.RUNS[run]
    recorder = Recorder()
    function(recorder, random.Random(seed))
    return recorder.tiles


def run_words(rng, per_row, first, last):
    # worst alignment, per_row shots a row in rows first to last and one a row elsewhere
    dense = gen_cases.straddled_shots(rng, per_row, last + 1)
    light = gen_cases.straddled_shots(rng, 1, 64)
    words = []
    for row in range(64):
        source = dense if first <= row <= last else light
        words += [word for word in source if gen_cases.shot_row(word) == row]
    return words


def pattern_tiles(name, seed=1):
    rng = random.Random(seed)
    if name == "straddled":
        return bench_tiles("straddled")
    if name == "clustered":
        return bench_tiles("clustered")[:3]
    if name == "aligned":
        return bench_tiles("clustered")[3:6]
    if name == "uniform":
        return [Tile(128, 64, gen_cases.row_shots(rng, 128, 64, 64)) for _ in range(3)]
    if name == "random76":
        return [Tile(128, 64, gen_cases.row_shots(rng, 128, 64, 76)) for _ in range(3)]
    if name == "workload":
        return bench_tiles("workload")
    raise ValueError(f"unknown pattern {name}")


PATTERNS = ["straddled", "clustered", "uniform", "random76", "aligned", "workload"]


def steady_cycles(tiles, **options):
    engine = Engine(tiles, **options)
    engine.run()
    return engine.last_word[-1] - engine.last_word[-2], engine


def single_span(tile, **options):
    engine = Engine([tile], **options)
    engine.run()
    return engine.last_word[0] - engine.header_at[0] + 1, engine


# class search: the densest run of worst-aligned rows that keeps the limit

def run_tiles(per_row, length, seed=7):
    rng = random.Random(seed)
    first = (64 - length) // 2
    return [Tile(128, 64, run_words(rng, per_row, first, first + length - 1)) for _ in range(3)]


def densest_run(length, options, limit=FLOOR_LIMIT):
    best = None
    low = 64
    high = min(4096 // length, 200)
    figures = {}
    while low <= high:
        middle = (low + high) // 2
        if (64 - length) + middle * length > pm.MAX_SHOTS:
            high = middle - 1
            continue
        cycles, _ = steady_cycles(run_tiles(middle, length), **options)
        figures[middle] = cycles
        if cycles <= limit:
            best = middle
            low = middle + 1
        else:
            high = middle - 1
    return best, figures


# tiles given by their shot count in each row, x and y fractions in sixteenths

def counted_tile(counts, x_fraction, y_fraction, seed):
    rng = random.Random(seed)
    words = []
    for row, count in enumerate(counts):
        columns = [k for _ in range(count // 32) for k in range(32)] + rng.sample(range(32), count % 32)
        rng.shuffle(columns)
        words += [pm.shot_word(64 * k + x_fraction, 16 * row + y_fraction, 15, 15, rng.randint(32, 255))
                  for k in columns]
    return Tile(128, 64, words)


def with_rows(base, rows):
    counts = [base] * 64
    for row, count in rows.items():
        counts[row] = count
    return counts


# Worst alignment is x = 4k + 3.5 (56 sixteenths), one word x = 4k + 1.5 (24), both at y = r + 0.5.
CLASS_CASES = [
    ("64 a row, worst alignment", [64] * 64, 56),
    ("65 and 63 alternating, worst alignment", [65 - 2 * (row % 2) for row in range(64)], 56),
    ("85 and 43 alternating, one word", [85 if row % 2 == 0 else 43 for row in range(64)], 24),
    ("96 and 32 alternating, one word", [96 if row % 2 == 0 else 32 for row in range(64)], 24),
    ("85 in rows 0 to 31, 43 after, one word", [85 if row < 32 else 43 for row in range(64)], 24),
    ("one row of 192 among 61, worst alignment", with_rows(61, {30: 192}), 56),
    ("two rows of 144 among 59, worst alignment", with_rows(59, {20: 144, 21: 144}), 56),
    ("five rows of 114 among 59, worst alignment", with_rows(59, {row: 114 for row in range(20, 25)}), 56),
    ("16 rows of 79 among 60, worst alignment", with_rows(60, {row: 79 if row < 40 else 0 for row in list(range(24, 40)) + [63]}), 56),
    ("314 in rows 10 and 15, none in 11 to 14, 59 elsewhere", with_rows(59, {10: 314, 15: 314, 11: 0, 12: 0, 13: 0, 14: 0}), 56),
    ("314 in every fifth row, worst alignment", [314 if row % 5 == 0 else 0 for row in range(64)], 56),
    ("192 in every third row, worst alignment", [192 if row % 3 == 0 and row < 63 else 0 for row in range(64)], 56),
    ("128 in rows 0 to 31, worst alignment", [128 if row < 32 else 0 for row in range(64)], 56),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of the rasterizer, row buffer and row filter.")
    parser.add_argument("--variant", default="baseline", choices=list(VARIANTS) + ["all"])
    parser.add_argument("--pattern", action="append", choices=PATTERNS,
                        help="tile pattern, repeatable (default: all)")
    parser.add_argument("--single", action="store_true", help="also print the single-tile span of a uniform tile")
    parser.add_argument("--runs", type=int, nargs="*", metavar="ROWS",
                        help="find the densest worst-aligned run of each length")
    parser.add_argument("--one-word", action="store_true",
                        help="let the updater read every shot in one cycle, to isolate the rasterizer")
    parser.add_argument("--class-cases", action="store_true",
                        help="run tiles given by their shots a row, in and outside the specification's class")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(argv)

    variants = list(VARIANTS) if options.variant == "all" else [options.variant]
    if options.one_word:
        for variant in variants:
            VARIANTS[variant] = dict(VARIANTS[variant], one_word=True)
    patterns = options.pattern or PATTERNS
    began = time.time()

    if options.class_cases:
        for variant in variants:
            for name, counts, x_fraction in CLASS_CASES:
                tiles = [counted_tile(counts, x_fraction, 8, seed) for seed in (1, 2, 3)]
                cycles, _ = steady_cycles(tiles, **VARIANTS[variant])
                print(f"{variant:10s} {name:55s} shots {sum(counts):5d} busiest row {max(counts):3d} "
                      f"steady {cycles}", flush=True)
        print(f"done in {time.time() - began:.1f} s")
        return 0

    if options.runs is not None:
        for variant in variants:
            for length in options.runs or [4, 8, 16, 32, 64]:
                best, figures = densest_run(length, VARIANTS[variant])
                tried = "  ".join(f"{n}:{figures[n]}" for n in sorted(figures))
                print(f"{variant:21s} run of {length:2d} rows: densest passing {best} a row   ({tried})",
                      flush=True)
        print(f"done in {time.time() - began:.1f} s")
        return 0

    print(f"{'pattern':10s}" + "".join(f"{variant:>22s}" for variant in variants), flush=True)
    for pattern in patterns:
        tiles = pattern_tiles(pattern, options.seed)
        row = []
        for variant in variants:
            cycles, engine = steady_cycles(tiles, **VARIANTS[variant])
            row.append(cycles)
        print(f"{pattern:10s}" + "".join(f"{cycles:22d}" for cycles in row), flush=True)
    if options.single:
        tile = pattern_tiles("uniform", options.seed)[0]
        row = [single_span(tile, **VARIANTS[variant])[0] for variant in variants]
        print(f"{'single':10s}" + "".join(f"{cycles:22d}" for cycles in row), flush=True)
    print(f"floor {3 * 69 * 128}, limit {FLOOR_LIMIT}, done in {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
