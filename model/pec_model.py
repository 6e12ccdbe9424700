#!/usr/bin/env python3
# Paihia-PEC reference model

import argparse
import sys

# tile limits
MAX_COLS = 128
MAX_ROWS = 64
MAX_SHOTS = 4096
COEF_SLOTS = 6
SAT16 = 0xFFFF
COUNTER_MASK = 0xFFFF
RESET_MIN_CYCLES = 8

# input word types
WORD_IDLE = 0
WORD_HEADER = 1
WORD_SHOT = 2
WORD_END = 3

# register addresses
REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_EXCLUDED = 0x02
REG_DISCARDED = 0x03
REG_PROTOCOL = 0x04
REG_TILES = 0x05
REG_BACK_COEF = 0x08
REG_MID_COEF = 0x10
REG_BACK_WEIGHT = 0x18
REG_MID_WEIGHT = 0x19
REG_FORWARD = 0x1A
REG_DOSE_MIN = 0x1B
REG_DOSE_MAX = 0x1C
REG_TARGET = 0x20

# writable registers as address: (mask, reset value)
WRITABLE = {REG_CONTROL: (0x1, 0)}
for _slot in range(COEF_SLOTS):
    WRITABLE[REG_BACK_COEF + _slot] = (0xFFF, 0)
    WRITABLE[REG_MID_COEF + _slot] = (0xFFF, 0)
WRITABLE[REG_BACK_WEIGHT] = (0xFFFF, 0)
WRITABLE[REG_MID_WEIGHT] = (0xFFFF, 0)
WRITABLE[REG_FORWARD] = (0xFF, 0)
WRITABLE[REG_DOSE_MIN] = (0x1FF, 0)
WRITABLE[REG_DOSE_MAX] = (0x1FF, 0x1FF)
for _slot in range(4):
    WRITABLE[REG_TARGET + _slot] = (0xFFFF, 0)
del _slot


class ModelError(Exception):
    pass


def half_width(taps):
    if taps not in (9, 11):
        raise ValueError(f"TAPS must be 9 or 11, not {taps}")
    return (taps - 1) // 2


# input words

def header_word(cols, rows, target_select=0):
    if not (1 <= cols <= MAX_COLS and 1 <= rows <= MAX_ROWS):
        raise ValueError(f"tile of {cols} x {rows} is out of range")
    return (WORD_HEADER << 62) | ((target_select & 3) << 16) | ((rows - 1) << 8) | (cols - 1)


def shot_word(x, y, width_m1, height_m1, dose):
    return ((WORD_SHOT << 62) | ((dose & 0xFF) << 48) | ((height_m1 & 0xF) << 36)
            | ((width_m1 & 0xF) << 32) | ((y & 0x3FF) << 16) | (x & 0x7FF))


def end_word():
    return WORD_END << 62


def idle_word():
    return WORD_IDLE << 62


# shot record

class ShotRecord:
    __slots__ = ("x", "y", "width_m1", "height_m1", "dose", "excluded")

    def __init__(self, x, y, width_m1, height_m1, dose, excluded):
        self.x = x
        self.y = y
        self.width_m1 = width_m1
        self.height_m1 = height_m1
        self.dose = dose
        self.excluded = excluded

    @classmethod
    def from_word(cls, word, excluded):
        return cls(word & 0x7FF, (word >> 16) & 0x3FF, (word >> 32) & 0xF,
                   (word >> 36) & 0xF, 2 * ((word >> 48) & 0xFF), excluded)

    def pack(self):
        return (self.x | (self.y << 11) | (self.width_m1 << 21) | (self.height_m1 << 25)
                | (self.dose << 29) | (int(self.excluded) << 38))

    @classmethod
    def unpack(cls, value):
        return cls(value & 0x7FF, (value >> 11) & 0x3FF, (value >> 21) & 0xF,
                   (value >> 25) & 0xF, (value >> 29) & 0x1FF, bool((value >> 38) & 1))


class TileParams:
    __slots__ = ("back_coef", "mid_coef", "back_weight", "mid_weight", "forward",
                 "dose_min", "dose_max", "target", "cols", "rows")

    def __init__(self, cols, rows, back_coef, mid_coef, back_weight, mid_weight,
                 forward, dose_min, dose_max, target):
        self.cols = cols
        self.rows = rows
        self.back_coef = list(back_coef) + [0] * (COEF_SLOTS - len(back_coef))
        self.mid_coef = list(mid_coef) + [0] * (COEF_SLOTS - len(mid_coef))
        self.back_weight = back_weight
        self.mid_weight = mid_weight
        self.forward = forward
        self.dose_min = dose_min
        self.dose_max = dose_max
        self.target = target


# output word

def output_word(sequence, dose_class, last=False, error=False, empty=False):
    return ((sequence & 0xFFF) | ((dose_class & 0xFF) << 12) | (int(last) << 20)
            | (int(error) << 21) | (int(empty) << 22))


def decode_output(word):
    return {
        "sequence": word & 0xFFF,
        "dose_class": (word >> 12) & 0xFF,
        "last": (word >> 20) & 1,
        "error": (word >> 21) & 1,
        "empty": (word >> 22) & 1,
        "spare": word >> 23,
    }


EMPTY_TILE_WORD = output_word(0, 0, last=True, empty=True)


# rasterization

def overlaps(position, size, limit):
    first = position >> 4
    fraction = position & 15
    if fraction + size <= 16:
        spans = [(first, size)]
    else:
        spans = [(first, 16 - fraction), (first + 1, fraction + size - 16)]
    return [(index, amount) for index, amount in spans if index < limit]


def shot_footprint(record, cols, rows):
    columns = overlaps(record.x, record.width_m1 + 1, cols)
    lines = overlaps(record.y, record.height_m1 + 1, rows)
    return [(row, column, across * down) for row, down in lines for column, across in columns]


def rasterize(records, doses, cols, rows, footprints=None):
    density = [[0] * cols for _ in range(rows)]
    for index, record in enumerate(records):
        if record.excluded:
            continue
        dose = doses[index]
        spots = footprints[index] if footprints else shot_footprint(record, cols, rows)
        for row, column, area in spots:
            line = density[row]
            total = line[column] + ((dose * area) >> 6)
            line[column] = total if total < SAT16 else SAT16
    return density


# filters

def row_filter(grid, coef, half):
    cols = len(grid[0])
    pad = [0] * half
    result = []
    for line in grid:
        padded = pad + line + pad
        total = [coef[0] * value for value in line]
        for tap in range(1, half + 1):
            weight = coef[tap]
            if weight == 0:
                continue
            left = padded[half - tap:half - tap + cols]
            right = padded[half + tap:half + tap + cols]
            total = [acc + weight * (a + b) for acc, a, b in zip(total, left, right)]
        result.append([min(acc >> 12, SAT16) for acc in total])
    return result


def column_filter(grid, coef, half):
    rows = len(grid)
    result = []
    for row in range(rows):
        total = [coef[0] * value for value in grid[row]]
        for tap in range(1, half + 1):
            weight = coef[tap]
            if weight == 0:
                continue
            above = grid[row - tap] if row - tap >= 0 else None
            below = grid[row + tap] if row + tap < rows else None
            if above is not None and below is not None:
                total = [acc + weight * (a + b) for acc, a, b in zip(total, above, below)]
            elif above is not None:
                total = [acc + weight * a for acc, a in zip(total, above)]
            elif below is not None:
                total = [acc + weight * b for acc, b in zip(total, below)]
        result.append([min(acc >> 12, SAT16) for acc in total])
    return result


def exposure_grid(density, params, half):
    back = column_filter(row_filter(density, params.back_coef, half), params.back_coef, half)
    mid = column_filter(row_filter(density, params.mid_coef, half), params.mid_coef, half)
    back_weight = params.back_weight
    mid_weight = params.mid_weight
    return [[min((back_weight * b + mid_weight * m) >> 12, SAT16) for b, m in zip(back_line, mid_line)]
            for back_line, mid_line in zip(back, mid)]


# dose update

def shot_exposure(record, dose, exposure, params):
    cols = params.cols
    rows = params.rows
    u = 2 * record.x + record.width_m1 + 1 - 16
    v = 2 * record.y + record.height_m1 + 1 - 16
    i0, fx = divmod(u, 32)
    j0, fy = divmod(v, 32)
    left = min(max(i0, 0), cols - 1)
    right = min(max(i0 + 1, 0), cols - 1)
    top = min(max(j0, 0), rows - 1)
    bottom = min(max(j0 + 1, 0), rows - 1)
    e00 = exposure[top][left]
    e10 = exposure[top][right]
    e01 = exposure[bottom][left]
    e11 = exposure[bottom][right]
    interpolated = ((32 - fy) * ((32 - fx) * e00 + fx * e10) + fy * ((32 - fx) * e01 + fx * e11)) // 1024
    return interpolated + (params.forward * dose) // 16


def new_dose(record, dose, exposure, params):
    total = shot_exposure(record, dose, exposure, params)
    if total == 0:
        quotient = params.dose_max
    else:
        quotient = (dose * params.target) // total
    return min(params.dose_max, max(params.dose_min, quotient))


# tile passes

def run_passes(records, params, taps, trace=None):
    half = half_width(taps)
    footprints = [None if record.excluded else shot_footprint(record, params.cols, params.rows)
                  for record in records]
    doses = [record.dose for record in records]
    for number in (1, 2, 3):
        density = rasterize(records, doses, params.cols, params.rows, footprints)
        exposure = exposure_grid(density, params, half)
        updated = [dose if record.excluded else new_dose(record, dose, exposure, params)
                   for record, dose in zip(records, doses)]
        if trace is not None:
            trace.append({"pass": number, "doses": doses, "density": density,
                          "exposure": exposure, "new": updated})
        doses = updated
    return doses


def tile_words(records, params, taps, discarded=False, trace=None):
    if not records:
        return [EMPTY_TILE_WORD]
    final = run_passes(records, params, taps, trace)
    words = []
    last = len(records) - 1
    for sequence, (record, dose) in enumerate(zip(records, final)):
        error = record.excluded or (sequence == last and discarded)
        # ECO 1: class rounded to the nearest and held at 255
        words.append(output_word(sequence, min(255, (dose + 1) >> 1), last=sequence == last, error=error))
    return words


# engine at transaction level

class OpenTile:
    def __init__(self, params):
        self.params = params
        self.records = []
        self.last_row = 0
        self.discarded = False


class Engine:
    # A header that may wait for a bank is taken as settled once this many
    # later words have been transferred, to cover the intake's input buffering.
    SETTLE_WORDS = 3

    # ECO 2: a tile of this many words or more cannot hand its last word to a
    # stalled output, because the result queue, the skid word and the port word
    # hold fewer. Two such tiles closed under one stall keep both banks in use.
    STALL_HELD_WORDS = 16

    def __init__(self, taps=11):
        self.taps = taps
        self.half = half_width(taps)
        self.expected = []
        self.tile_count = 0
        self.reset_core()

    def reset_core(self):
        self.registers = {address: reset for address, (mask, reset) in WRITABLE.items()}
        self.excluded = 0
        self.discarded = 0
        self.protocol = 0
        self.tiles = 0
        self.tile = None
        self.waiting_header = None
        self.pending = 0
        self.unsettled = 0
        self.stall_held = None
        self.passing = None

    # resets as commands

    def reset(self, core, cycles):
        if cycles < RESET_MIN_CYCLES:
            raise ModelError(f"reset of {cycles} cycles is below the minimum of {RESET_MIN_CYCLES}")

        # A register-port reset loses no output word, so its flush line is only
        # right when no word is outstanding.
        if not core and self.pending:
            raise ModelError("register-port reset while output words may be outstanding")
        if core:
            self.reset_core()
        self.expected.append("flush")

    def drain(self):
        self.pending = 0
        self.unsettled = 0
        self.stall_held = None

    # Count the tiles that a stall keeps in flight. Only a stall that starts
    # with no tile pending is followed, since an older tile may have left.
    def outstall(self):
        if self.stall_held is None and not self.pending:
            self.stall_held = 0

    # The next access may be served while the words sent after this point are
    # still on their way, so only a read that no such word can change is kept.
    def pass_words(self):
        self.passing = (self.tile, self.tile_count)

    # registers

    def live_params(self, cols, rows, target_select):
        registers = self.registers
        return TileParams(
            cols, rows,
            [registers[REG_BACK_COEF + slot] for slot in range(COEF_SLOTS)],
            [registers[REG_MID_COEF + slot] for slot in range(COEF_SLOTS)],
            registers[REG_BACK_WEIGHT], registers[REG_MID_WEIGHT], registers[REG_FORWARD],
            registers[REG_DOSE_MIN], registers[REG_DOSE_MAX], registers[REG_TARGET + target_select])

    def reg_write(self, address, data):
        address &= 0xFF
        if self.passing is not None:
            raise ModelError("write passed the words ahead of it")
        if address not in WRITABLE:
            return
        if self.unsettled:
            raise ModelError(f"write to 0x{address:02x} may meet a header that waits for a bank")
        mask = WRITABLE[address][0]
        self.registers[address] = data & mask
        if address == REG_CONTROL and not (data & 1) and self.waiting_header is not None:
            header = self.waiting_header
            self.waiting_header = None
            self.open_tile(header)

    def reg_read(self, address):
        address &= 0xFF
        if self.passing is not None:
            tile, closed = self.passing
            self.passing = None
            if address != REG_STATUS or self.tile is None or self.tile is not tile or self.tile_count != closed:
                raise ModelError("read passed words that may change its value")
            return 0
        if address in WRITABLE:
            return self.registers[address]
        if address in (REG_EXCLUDED, REG_DISCARDED, REG_PROTOCOL) and self.unsettled:
            raise ModelError("counter read while words may still wait behind a header")
        if address == REG_EXCLUDED:
            return self.excluded
        if address == REG_DISCARDED:
            return self.discarded
        if address == REG_PROTOCOL:
            return self.protocol
        if address == REG_TILES:
            if self.pending:
                raise ModelError("TILES read while tiles may still be in flight")
            return self.tiles
        if address == REG_STATUS:
            return self.status()
        return 0

    # ECO 2: STATUS bit 1 is a header that waits at the shot input, on
    # CONTROL.hold or for a bank, and bit 0 is idle.
    def status(self):
        banks_full = self.stall_held is not None and self.stall_held >= 2
        bank_wait = (banks_full and self.unsettled == self.SETTLE_WORDS
                     and self.tile is not None and not self.tile.records)
        if self.waiting_header is not None or bank_wait:
            if banks_full:
                return 2
            if self.pending:
                raise ModelError("STATUS read while a header waits and tiles may still be in flight")
            return 3
        if self.unsettled:
            raise ModelError("STATUS read while a header may wait for a bank")
        if self.tile is not None:
            return 0
        if self.pending:
            raise ModelError("STATUS read while tiles may still be in flight")
        return 1

    # shot stream

    def word(self, value):
        if self.waiting_header is not None:
            raise ModelError("word offered while a header waits on CONTROL.hold, so the stream stops")
        if self.unsettled:
            self.unsettled -= 1
        kind = (value >> 62) & 3
        if kind == WORD_IDLE:
            return
        if kind == WORD_HEADER:
            if self.tile is not None:
                self.protocol = (self.protocol + 1) & COUNTER_MASK
            elif self.registers[REG_CONTROL] & 1:
                self.waiting_header = value
            else:
                self.open_tile(value)
        elif kind == WORD_SHOT:
            if self.tile is None:
                self.protocol = (self.protocol + 1) & COUNTER_MASK
            else:
                self.add_shot(value)
        else:
            if self.tile is None:
                self.protocol = (self.protocol + 1) & COUNTER_MASK
            else:
                self.close_tile()

    def open_tile(self, header):
        cols = (header & 0x7F) + 1
        rows = ((header >> 8) & 0x3F) + 1
        target_select = (header >> 16) & 3
        if self.pending >= 2:
            self.unsettled = self.SETTLE_WORDS
        self.tile = OpenTile(self.live_params(cols, rows, target_select))

    def add_shot(self, value):
        tile = self.tile
        if len(tile.records) >= MAX_SHOTS:
            tile.discarded = True
            self.discarded = (self.discarded + 1) & COUNTER_MASK
            return
        column = (value >> 4) & 0x7F
        row = (value >> 20) & 0x3F
        excluded = column >= tile.params.cols or row >= tile.params.rows or row < tile.last_row
        if excluded:
            self.excluded = (self.excluded + 1) & COUNTER_MASK
        else:
            tile.last_row = row
        tile.records.append(ShotRecord.from_word(value, excluded))

    def close_tile(self):
        tile = self.tile
        self.tile = None
        self.expected.extend(tile_words(tile.records, tile.params, self.taps, tile.discarded))
        self.pending += 1
        self.tiles = (self.tiles + 1) & COUNTER_MASK
        self.tile_count += 1
        if self.stall_held is not None and len(tile.records) >= self.STALL_HELD_WORDS:
            self.stall_held += 1


# command files

COMMAND_FIELDS = {"reg": 4, "word": 2, "idle": 2, "drain": 1, "outstall": 2, "reset": 3, "figure": 2,
                  "burst": 3, "pass": 1}


def run_commands(lines, taps=11):
    engine = Engine(taps)
    mismatches = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(" ")
        command = fields[0]
        try:
            if COMMAND_FIELDS.get(command) != len(fields):
                raise ModelError(f"cannot read '{text}'")
            if engine.passing is not None and command not in ("word", "idle", "reg"):
                raise ModelError("only a read may pass the words ahead of it")
            if command == "reg" and fields[1] == "W":
                engine.reg_write(int(fields[2], 16), int(fields[3], 16))
            elif command == "reg" and fields[1] == "R":
                want = int(fields[3], 16)
                got = engine.reg_read(int(fields[2], 16))
                if got != want:
                    mismatches.append(f"line {number}: read of 0x{fields[2]} gives {got:08x}, file has {want:08x}")
            elif command == "reg":
                raise ModelError(f"cannot read '{text}'")
            elif command == "word":
                engine.word(int(fields[1], 16))
            elif command == "reset":
                if fields[1] not in ("core", "reg", "both"):
                    raise ModelError(f"unknown reset '{fields[1]}'")
                engine.reset(fields[1] != "reg", int(fields[2], 10))
            elif command == "drain":
                engine.drain()
            elif command == "burst":
                int(fields[1], 10)
                int(fields[2], 10)
                engine.drain()
            elif command == "outstall":
                int(fields[1], 10)
                engine.outstall()
            elif command == "idle":
                int(fields[1], 10)
            elif command == "pass":
                engine.pass_words()
        except ValueError as error:
            raise ModelError(f"line {number}: cannot read '{text}' ({error})") from error
        except ModelError as error:
            raise ModelError(f"line {number}: {error}") from error
    return engine.expected, mismatches


def expected_lines(expected):
    return [item if item == "flush" else f"{item:08x}" for item in expected]


def read_expected(path, numbered=False):
    with open(path) as handle:
        lines = [(number, line.strip()) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith("#")]
    return lines if numbered else [text for _, text in lines]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a testbench command file through the Paihia-PEC model.")
    parser.add_argument("commands", help="commands.txt of a bench run")
    parser.add_argument("--taps", type=int, default=11, choices=(9, 11))
    parser.add_argument("--output", help="write the expected words here instead of standard output")
    parser.add_argument("--check", metavar="EXPECTED", help="compare with an existing expected.txt")
    options = parser.parse_args(argv)

    with open(options.commands) as handle:
        lines = handle.readlines()
    try:
        expected, mismatches = run_commands(lines, options.taps)
    except ModelError as error:
        print(f"model error: {error}", file=sys.stderr)
        return 1
    for message in mismatches:
        print(message, file=sys.stderr)
    text = expected_lines(expected)

    if options.check:
        numbered = read_expected(options.check, numbered=True)
        listed = [line for _, line in numbered]
        if listed != text:
            for (number, want), got in zip(numbered, text):
                if want != got:
                    print(f"{options.check}: line {number} has {want}, model gives {got}", file=sys.stderr)
                    break
            else:
                print(f"{options.check}: {len(listed)} lines, model gives {len(text)}", file=sys.stderr)
            return 1
        print(f"{options.check}: {len(text)} lines match, {len(mismatches)} read mismatches")
    elif options.output:
        with open(options.output, "w") as handle:
            handle.write("".join(line + "\n" for line in text))
    else:
        sys.stdout.write("".join(line + "\n" for line in text))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
