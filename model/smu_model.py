#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROWS = 16
DEPTH = 32                    # K indices in one step
COLUMNS = 16
BLOCKS = 8                    # blocks of four K indices per row and step
STEPS_MAX = 16
ACT_BEATS = 16                # activation beats a step
WGT_BEATS = 32                # weight beats a step

ACT_TLAST = 1 << 0
WGT_TLAST = 1 << 1
CMD_RSVD = 1 << 2
NO_WEIGHTS = 1 << 3

MASK32 = (1 << 32) - 1
RESERVED_MASK = 0xFFFF_FFFF_FFFF_00E0


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x8000_0000 else value


# BEAT FORMATS

def pack_activations(tile):
    beats = []
    for beat in range(ACT_BEATS):
        block, group = divmod(beat, 2)
        word = 0
        for i in range(8):
            for j in range(4):
                word |= (tile[8 * group + i][4 * block + j] & 0xFF) << (32 * i + 8 * j)
        beats.append(word)
    return beats


def unpack_activations(beats):
    tile = [[0] * DEPTH for _ in range(ROWS)]
    for beat, word in enumerate(beats):
        block, group = divmod(beat, 2)
        for i in range(8):
            for j in range(4):
                tile[8 * group + i][4 * block + j] = signed8(word >> (32 * i + 8 * j))
    return tile


def pack_weights(tile):
    return [sum((tile[k][c] & 0xFF) << (8 * c) for c in range(COLUMNS)) for k in range(DEPTH)]


def unpack_weights(beats):
    return [[signed8(word >> (8 * c)) for c in range(COLUMNS)] for word in beats]


def pack_result(tile):
    beats = []
    for row in range(ROWS):
        for quarter in range(4):
            beats.append(sum((tile[row][4 * quarter + j] & MASK32) << (32 * j) for j in range(4)))
    return beats


def unpack_result(beats):
    tile = [[0] * COLUMNS for _ in range(ROWS)]
    for beat, word in enumerate(beats):
        row, quarter = divmod(beat, 4)
        for j in range(4):
            tile[row][4 * quarter + j] = signed32(word >> (32 * j))
    return tile


def make_command(steps, load, tag, reserved=0):
    assert 1 <= steps <= STEPS_MAX
    return (reserved & RESERVED_MASK) | (tag & 0xFF) << 8 | int(load) << 4 | (steps - 1)


def decode_command(word):
    steps = (word & 0xF) + 1
    load = bool(word >> 4 & 1)
    tag = word >> 8 & 0xFF
    return steps, load, tag, bool(word & RESERVED_MASK)


def count_nonzero_blocks(tile):
    return sum(1 for row in tile for block in range(BLOCKS) if any(row[4 * block:4 * block + 4]))


# UNIT MODEL

class SmuModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.resident = []
        self.errors = 0
        self.blocks = 0
        self.waves = 0

    def _check_framing(self, beats, error_bit):
        for index, (_, last) in enumerate(beats):
            if bool(last) != (index == len(beats) - 1):
                self.errors |= error_bit

    def wave(self, command, act_beats, wgt_beats=()):
        """Runs one wave on framed beats, each (data, last), and returns (tag, result tile)."""
        steps, load, tag, reserved = decode_command(command)
        if reserved:
            self.errors |= CMD_RSVD

        # Weight set
        if load:
            assert len(wgt_beats) == WGT_BEATS * steps
            self._check_framing(wgt_beats, WGT_TLAST)
            data = [word for word, _ in wgt_beats]
            self.resident = [unpack_weights(data[WGT_BEATS * s:WGT_BEATS * (s + 1)])
                             for s in range(steps)]
        if steps > len(self.resident):
            self.errors |= NO_WEIGHTS

        # Accumulation
        assert len(act_beats) == ACT_BEATS * steps
        self._check_framing(act_beats, ACT_TLAST)
        data = [word for word, _ in act_beats]
        result = [[0] * COLUMNS for _ in range(ROWS)]
        for s in range(steps):
            activations = unpack_activations(data[ACT_BEATS * s:ACT_BEATS * (s + 1)])
            self.blocks += count_nonzero_blocks(activations)
            if s >= len(self.resident):
                continue
            weights = self.resident[s]
            for row in range(ROWS):
                for column in range(COLUMNS):
                    total = sum(activations[row][k] * weights[k][column] for k in range(DEPTH))
                    result[row][column] = signed32(result[row][column] + total)
        self.waves += 1
        return tag, result

    def run(self, commands, act_stream, wgt_stream):
        """Frames both streams by each command's step count, as the unit does."""
        act_position = 0
        wgt_position = 0
        results = []
        for command in commands:
            steps, load, _, _ = decode_command(command)
            wgt_beats = ()
            if load:
                wgt_beats = wgt_stream[wgt_position:wgt_position + WGT_BEATS * steps]
                wgt_position += WGT_BEATS * steps
            act_beats = act_stream[act_position:act_position + ACT_BEATS * steps]
            act_position += ACT_BEATS * steps
            results.append(self.wave(command, act_beats, wgt_beats))
        assert act_position == len(act_stream) and wgt_position == len(wgt_stream)
        return results


# STIMULUS

def random_activations(rng, density, extreme=False):
    tile = [[0] * DEPTH for _ in range(ROWS)]
    for row in range(ROWS):
        for block in range(BLOCKS):
            if rng.random() >= density:
                continue
            values = [rng.choice((-128, 127, -1)) if extreme else rng.randint(-128, 127)
                      for _ in range(4)]
            if not any(values):
                values[rng.randrange(4)] = rng.choice((-128, 1, 127))
            tile[row][4 * block:4 * block + 4] = values
    return tile


def random_weights(rng, extreme=False):
    return [[rng.choice((-128, 127)) if extreme else rng.randint(-128, 127)
             for _ in range(COLUMNS)] for _ in range(DEPTH)]


def frame(words, extra_last=None, drop_last=False):
    beats = []
    for index, word in enumerate(words):
        last = index == len(words) - 1 and not drop_last
        beats.append((word, last or index == extra_last))
    return beats


# The vector set starts from reset, so its first wave has no resident weights.
CASE_PLAN = [
    dict(steps=2, load=False, density=0.6),
    dict(steps=3, load=True, density=1.0, wgt_extra_last=40),
    dict(steps=5, load=False, density=0.7),
    dict(steps=1, load=False, density=0.5, reserved=0x0000_1234_0000_00A0),
    dict(steps=2, load=True, density=0.3, act_drop_last=True),
    dict(steps=2, load=False, density=0.0),
    dict(steps=4, load=True, density=1.0, extreme=True),
    dict(steps=4, load=False, density=0.5, act_extra_last=3),
    dict(steps=1, load=True, density=0.9, wgt_drop_last=True),
    dict(steps=16, load=True, density=0.25),
    dict(steps=16, load=False, density=0.05),
    dict(steps=7, load=False, density=1.0),
]


def build_cases(seed):
    rng = random.Random(seed)
    commands = []
    act_stream = []
    wgt_stream = []
    for index, plan in enumerate(CASE_PLAN):
        steps = plan["steps"]
        extreme = plan.get("extreme", False)
        tag = (0x40 + 7 * index) & 0xFF
        commands.append(make_command(steps, plan["load"], tag, plan.get("reserved", 0)))
        if plan["load"]:
            words = []
            for _ in range(steps):
                words += pack_weights(random_weights(rng, extreme))
            wgt_stream += frame(words, plan.get("wgt_extra_last"), plan.get("wgt_drop_last", False))
        words = []
        for _ in range(steps):
            words += pack_activations(random_activations(rng, plan["density"], extreme))
        act_stream += frame(words, plan.get("act_extra_last"), plan.get("act_drop_last", False))
    return commands, act_stream, wgt_stream


def write_cases(folder, seed):
    commands, act_stream, wgt_stream = build_cases(seed)
    model = SmuModel()
    results = model.run(commands, act_stream, wgt_stream)

    result_words = []
    for tag, tile in results:
        result_words += [tag << 128 | word for word in pack_result(tile)]
    meta = [len(commands), len(act_stream), len(wgt_stream), len(result_words),
            model.errors, model.blocks, model.waves]

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    first_line = f"// written by model/smu_model.py --write-cases {folder} --seed {seed}\n"
    files = {
        "smu_model_meta.hex": [f"{value:08x}" for value in meta],
        "smu_model_cmd.hex": [f"{word:016x}" for word in commands],
        "smu_model_act.hex": [f"{int(last):x}{word:064x}" for word, last in act_stream],
        "smu_model_wgt.hex": [f"{int(last):x}{word:032x}" for word, last in wgt_stream],
        "smu_model_res.hex": [f"{word:034x}" for word in result_words],
    }
    for name, lines in files.items():
        (folder / name).write_text(first_line + "\n".join(lines) + "\n")
    print(f"{len(commands)} waves, {len(act_stream)} activation beats, "
          f"{len(wgt_stream)} weight beats, errors 0x{model.errors:x}, blocks {model.blocks}")


# SELF-TEST

def reference_product(activation_tiles, weight_tiles):
    import numpy as np
    total = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for activations, weights in zip(activation_tiles, weight_tiles):
        total += np.array(activations, dtype=np.int64) @ np.array(weights, dtype=np.int64)
    return ((total + (1 << 31)) % (1 << 32) - (1 << 31)).tolist()


def selftest(seed):
    rng = random.Random(seed)
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # Beat formats
    activations = random_activations(rng, 0.7)
    weights = random_weights(rng)
    expect(unpack_activations(pack_activations(activations)) == activations, "activation beats")
    expect(unpack_weights(pack_weights(weights)) == weights, "weight beats")
    numbered = [[signed8(3 * row + 5 * k) for k in range(DEPTH)] for row in range(ROWS)]
    beats = pack_activations(numbered)
    expect(signed8(beats[2 * 6 + 1] >> (32 * 5 + 8 * 2)) == numbered[13][26], "activation byte position")
    expect(signed8(beats[2 * 1] >> (32 * 7 + 8 * 3)) == numbered[7][7], "activation byte position")
    numbered = [[signed8(7 * k + 3 * column) for column in range(COLUMNS)] for k in range(DEPTH)]
    expect(signed8(pack_weights(numbered)[9] >> 8 * 11) == numbered[9][11], "weight byte position")
    result = [[rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(COLUMNS)] for _ in range(ROWS)]
    expect(unpack_result(pack_result(result)) == result, "result beats")
    expect(pack_result(result)[4 * 7 + 2] >> 64 & MASK32 == result[7][10] & MASK32, "result word position")

    # Products against a plain matrix product
    model = SmuModel()
    resident = []
    for trial in range(40):
        steps = rng.randint(1, STEPS_MAX)
        load = trial == 0 or rng.random() < 0.5 or steps > len(resident)
        extreme = rng.random() < 0.2
        tiles = [random_activations(rng, rng.choice((0.0, 0.3, 0.5, 1.0)), extreme) for _ in range(steps)]
        if load:
            resident = [random_weights(rng, extreme) for _ in range(steps)]
        act_words = [word for tile in tiles for word in pack_activations(tile)]
        wgt_words = [word for tile in resident for word in pack_weights(tile)] if load else []
        tag, tile = model.wave(make_command(steps, load, trial), frame(act_words), frame(wgt_words))
        expect(tag == trial, f"trial {trial}: tag")
        expect(tile == reference_product(tiles, resident[:steps]), f"trial {trial}: product")
    expect(model.errors == 0, "clean traffic raised errors")

    # Wrap modulo 2^32
    accumulated = signed32(0x7FFF_FFF0 + 0x20)
    expect(accumulated == -(1 << 31) + 0x10, "wrap")

    # Malformed input
    model = SmuModel()
    tiles = [random_activations(rng, 1.0)]
    _, tile = model.wave(make_command(1, False, 1), frame(pack_activations(tiles[0])))
    expect(tile == [[0] * COLUMNS for _ in range(ROWS)], "first wave without weights is not zero")
    expect(model.errors == NO_WEIGHTS, "NO_WEIGHTS not set")

    model = SmuModel()
    weights = [random_weights(rng) for _ in range(2)]
    tiles = [random_activations(rng, 1.0) for _ in range(3)]
    model.wave(make_command(2, True, 2), frame([0] * 32), frame(sum(map(pack_weights, weights), [])))
    _, tile = model.wave(make_command(3, False, 3), frame(sum(map(pack_activations, tiles), [])))
    expect(tile == reference_product(tiles[:2], weights), "steps past the resident set add weight")
    expect(model.errors == NO_WEIGHTS, "NO_WEIGHTS not set for a short resident set")

    model = SmuModel()
    words = sum(map(pack_activations, tiles[:2]), [])
    model.wave(make_command(2, True, 4, reserved=1 << 40), frame(words, extra_last=5),
               frame(sum(map(pack_weights, weights), []), drop_last=True))
    expect(model.errors == ACT_TLAST | WGT_TLAST | CMD_RSVD, f"malformed errors 0x{model.errors:x}")
    _, tile = model.wave(make_command(2, False, 5), frame(words))
    expect(tile == reference_product(tiles[:2], weights), "framing by step count")
    expect(model.errors == ACT_TLAST | WGT_TLAST | CMD_RSVD, "errors are not sticky")
    expect(model.blocks == 2 * count_nonzero_blocks(tiles[0]) + 2 * count_nonzero_blocks(tiles[1]),
           "block count")

    for message in failures:
        print(f"FAIL {message}")
    print(f"selftest: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the Gaiban-SMU matrix unit.")
    parser.add_argument("--selftest", action="store_true", help="check the model against a plain matrix product")
    parser.add_argument("--write-cases", metavar="FOLDER", help="write the vector set for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.write_cases:
        write_cases(arguments.write_cases, arguments.seed)
    if arguments.selftest or not arguments.write_cases:
        return 0 if selftest(arguments.seed) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
