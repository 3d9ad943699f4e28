#!/usr/bin/env python3
# Guillemot-RPE reference model

import argparse
import os
import sys
from operator import mul

GRID_CHANNELS = 4
ROWS = 4
COLS = 8
STORE_WORDS = 256
STORE_SETS = 128
LIST_SIZE = 32
ACCUMULATOR_BITS = 24

ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_STATUS = 0x002
ADDR_ERROR = 0x003
ADDR_FRAME_COUNT = 0x004
ADDR_FRAME_SHAPE = 0x010
ADDR_THRESHOLD = 0x011
ADDR_LAYERS = 0x012
ADDR_LAYER = 0x020
MAX_LAYERS = 8

ID_VALUE = 0x52504531
ERROR_CONFIG = 1 << 0
ERROR_WEIGHT = 1 << 1
GUARD_CYCLES = 4


class AccumulatorOverflow(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Pixel stream

def pixels_to_beats(frame):
    beats = []
    for row in frame:
        for x in range(0, len(row), 4):
            beats.append(row[x] | row[x + 1] << 8 | row[x + 2] << 16 | row[x + 3] << 24)
    return beats


def beats_to_frame(beats, width, height):
    per_row = width // 4
    frame = []
    for y in range(height):
        row = []
        for beat in beats[y * per_row:(y + 1) * per_row]:
            row.extend((beat >> shift) & 0xFF for shift in (0, 8, 16, 24))
        frame.append(row)
    return frame


# Pyramid

def mean_2x2(image):
    result = []
    for y in range(0, len(image), 2):
        upper = image[y]
        lower = image[y + 1]
        result.append([(upper[x] + upper[x + 1] + lower[x] + lower[x + 1] + 2) >> 2
                       for x in range(0, len(upper), 2)])
    return result


def haar_cell(a, b, c, d):
    return (((a + b + c + d + 2) >> 2) - 128,
            (a + b - c - d) >> 2,
            (a - b + c - d) >> 2,
            (a - b - c + d) >> 2)


def build_grid(frame):
    half = mean_2x2(frame)
    quarter = mean_2x2(half)
    grid = []
    for y in range(0, len(quarter), 2):
        upper = quarter[y]
        lower = quarter[y + 1]
        grid.append([haar_cell(upper[x], upper[x + 1], lower[x], lower[x + 1])
                     for x in range(0, len(upper), 2)])
    return grid


# Layers

def check_accumulator(total):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= total < limit:
        raise AccumulatorOverflow("accumulator left 24 bits: %d" % total)


def accumulate(weights, inputs):
    # Add one pass of four products at a time, as the array does
    total = 0
    for start in range(0, len(inputs), ROWS):
        total += sum(map(mul, weights[start:start + ROWS], inputs[start:start + ROWS]))
        check_accumulator(total)
    return total


def requantize(total, shift, relu, counts=None):
    shifted = total >> shift
    value = min(127, max(-128, shifted))
    if counts is not None:
        counts["outputs"] += 1
        if value != shifted:
            counts["saturated"] += 1
    if relu and value < 0:
        value = 0
    return value


def window_3x3(grid, x, y):
    # Gather taps in raster order, four channels per tap, zero outside the grid
    height = len(grid)
    width = len(grid[0])
    zero = (0,) * GRID_CHANNELS
    inputs = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            row = y + dy
            column = x + dx
            if 0 <= row < height and 0 <= column < width:
                inputs.extend(grid[row][column])
            else:
                inputs.extend(zero)
    return inputs


def run_layer0(grid, matrix, shift, relu, counts=None):
    output = []
    for y in range(len(grid)):
        row = []
        for x in range(len(grid[0])):
            inputs = window_3x3(grid, x, y)
            row.append([requantize(accumulate(weights, inputs), shift, relu, counts)
                        for weights in matrix])
        output.append(row)
    return output


def run_layer_1x1(features, matrix, shift, relu, counts=None):
    return [[[requantize(accumulate(weights, cell), shift, relu, counts) for weights in matrix]
             for cell in row]
            for row in features]


def run_network(grid, network, counts=None):
    # Apply layer 0 and then every 1x1 layer, returning the head outputs
    features = None
    for index, layer in enumerate(network):
        if index == 0:
            features = run_layer0(grid, layer["matrix"], layer["shift"], layer["relu"], counts)
        else:
            features = run_layer_1x1(features, layer["matrix"], layer["shift"], layer["relu"], counts)
    return features


def macs_per_frame(width, height, groups):
    cells = (width // 8) * (height // 8)
    total = cells * GRID_CHANNELS * 8 * groups[0] * 9
    for previous, current in zip(groups, groups[1:]):
        total += cells * 8 * previous * 8 * current
    return total


# Weight store

def layer_sets(groups):
    sets = [9 * groups[0]]
    for previous, current in zip(groups, groups[1:]):
        sets.append(2 * previous * current)
    return sets


def passes_of_layer(index, groups):
    return 9 if index == 0 else 2 * groups[index - 1]


def pack_weight_store(matrices, groups):
    # Lay out sets per layer: output group outer, then tap or input group
    words = []
    for index, matrix in enumerate(matrices):
        for group in range(groups[index]):
            for step in range(passes_of_layer(index, groups)):
                value = 0
                for k in range(ROWS * COLS):
                    weight = matrix[COLS * group + k % COLS][ROWS * step + k // COLS]
                    value |= (weight & 0xFF) << (8 * k)
                words.append(value & ((1 << 128) - 1))
                words.append(value >> 128)
    return words


def unpack_weight_store(words, groups):
    matrices = []
    set_index = 0
    for index, group_count in enumerate(groups):
        passes = passes_of_layer(index, groups)
        inputs = ROWS * passes
        matrix = [[0] * inputs for _ in range(COLS * group_count)]
        for group in range(group_count):
            for step in range(passes):
                value = words[2 * set_index] | words[2 * set_index + 1] << 128
                for k in range(ROWS * COLS):
                    weight = to_signed(value >> (8 * k), 8)
                    matrix[COLS * group + k % COLS][ROWS * step + k // COLS] = weight
                set_index += 1
        matrices.append(matrix)
    return matrices


# Heatmap

def heatmap_entry(outputs):
    score = outputs[0]
    angle = (outputs[1] + 128) >> 3
    scores = outputs[2:8]
    code_type = scores.index(max(scores))
    return score, angle, code_type


# Suppression

def is_candidate(scores, x, y, threshold):
    score = scores[y][x]
    if score < threshold:
        return False
    height = len(scores)
    width = len(scores[0])
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dx == 0 and dy == 0:
                continue
            row = y + dy
            column = x + dx
            if not (0 <= row < height and 0 <= column < width):
                continue
            neighbour = scores[row][column]
            earlier = dy < 0 or (dy == 0 and dx < 0)
            if earlier and score <= neighbour:
                return False
            if not earlier and score < neighbour:
                return False
    return True


def insert_candidate(entries, candidate):
    # Insert behind every entry of equal or greater score, dropping the last of a full list
    score = candidate["score"]
    if len(entries) == LIST_SIZE:
        if score <= entries[-1]["score"]:
            return False
        entries.pop()
    position = len(entries)
    while position > 0 and entries[position - 1]["score"] < score:
        position -= 1
    entries.insert(position, candidate)
    return True


def suppress(heatmap, threshold):
    scores = [[entry[0] for entry in row] for row in heatmap]
    entries = []
    local_maxima = 0
    for y, row in enumerate(heatmap):
        for x, (score, angle, code_type) in enumerate(row):
            if is_candidate(scores, x, y, threshold):
                local_maxima += 1
                insert_candidate(entries, {"x": x, "y": y, "score": score,
                                           "angle": angle, "type": code_type})
    return entries, local_maxima


# Candidate words

def candidate_word(entry, rank, frame_number):
    return (entry["x"]
            | entry["y"] << 7
            | (entry["score"] & 0xFF) << 14
            | entry["angle"] << 22
            | entry["type"] << 27
            | rank << 32
            | (frame_number & 0xFFFF) << 48)


def empty_word(frame_number):
    return 1 << 30 | (frame_number & 0xFFFF) << 48


def candidate_words(entries, frame_number):
    if not entries:
        return [empty_word(frame_number)]
    return [candidate_word(entry, rank, frame_number) for rank, entry in enumerate(entries)]


def decode_candidate_word(word):
    return {"x": word & 0x7F,
            "y": (word >> 7) & 0x7F,
            "score": to_signed(word >> 14, 8),
            "angle": (word >> 22) & 0x1F,
            "type": (word >> 27) & 0x7,
            "empty": (word >> 30) & 1,
            "rank": (word >> 32) & 0x1F,
            "frame": (word >> 48) & 0xFFFF}


# Whole frame

def run_frame(frame, config, network, frame_number, counts=None):
    grid = build_grid(frame)
    head = run_network(grid, network, counts)
    heatmap = [[heatmap_entry(outputs) for outputs in row] for row in head]
    entries, local_maxima = suppress(heatmap, config["threshold"])
    return {"grid": grid,
            "heatmap": heatmap,
            "entries": entries,
            "local_maxima": local_maxima,
            "words": candidate_words(entries, frame_number)}


# Register file

def guard_accepts(stopped, run_zero_cycles):
    return bool(stopped) and run_zero_cycles >= GUARD_CYCLES


class RegisterFile:

    def __init__(self):
        self.core_stopped = True
        self.core_busy = False
        self.core_reset = False
        self.weights_pending = False
        self.frame_count = 0
        self.store = [0] * STORE_WORDS
        self.reset()

    def reset(self):
        # Return ring registers to their reset values
        self.run = 0
        self.error = 0
        self.frame_shape = 0
        self.threshold = 0
        self.layers = 0
        self.layer = [0] * MAX_LAYERS

        # Count the reset itself as cycles with run at 0, since it lasts at least four ring cycles
        self.run_zero_cycles = GUARD_CYCLES

    def clock(self, cycles=1):
        if self.run:
            self.run_zero_cycles = 0
        else:
            self.run_zero_cycles += cycles

    def stopped(self):
        return self.core_stopped or self.core_reset

    def guard_open(self):
        return guard_accepts(self.stopped(), self.run_zero_cycles)

    def layer_groups(self):
        return [(self.layer[index] & 0x3) + 1 for index in range(self.layers + 1)]

    def weight_sets(self):
        return sum(layer_sets(self.layer_groups()))

    def table_valid(self):
        return self.layer_groups()[-1] == 1 and self.weight_sets() <= STORE_SETS

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.run
        if address == ADDR_STATUS:
            return (int(self.stopped())
                    | int(self.core_busy) << 1
                    | int(self.core_reset) << 2
                    | int(not self.table_valid()) << 3
                    | int(self.weights_pending) << 4
                    | self.weight_sets() << 8)
        if address == ADDR_ERROR:
            return self.error
        if address == ADDR_FRAME_COUNT:
            return self.frame_count & 0xFFFF
        if address == ADDR_FRAME_SHAPE:
            return self.frame_shape
        if address == ADDR_THRESHOLD:
            return self.threshold
        if address == ADDR_LAYERS:
            return self.layers
        if ADDR_LAYER <= address < ADDR_LAYER + MAX_LAYERS:
            return self.layer[address - ADDR_LAYER]
        return 0

    def write(self, address, value):
        # Apply never-guarded registers first
        value &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.run = value & 1
            if self.run:
                self.run_zero_cycles = 0
            return "accepted"
        if address == ADDR_ERROR:
            self.error &= ~value & 0xF
            return "accepted"
        guarded = (address in (ADDR_FRAME_SHAPE, ADDR_THRESHOLD, ADDR_LAYERS)
                   or ADDR_LAYER <= address < ADDR_LAYER + MAX_LAYERS)
        if not guarded:
            return "ignored"

        # Refuse guarded writes unless the engine has been stopped long enough
        if not self.guard_open():
            self.error |= ERROR_CONFIG
            return "refused"
        if address == ADDR_FRAME_SHAPE:
            self.frame_shape = value & 0x3F07
        elif address == ADDR_THRESHOLD:
            self.threshold = value & 0xFF
        elif address == ADDR_LAYERS:
            self.layers = value & 0x7
        else:
            self.layer[address - ADDR_LAYER] = value & 0x11F03
        return "accepted"

    def load_weight(self, address, word, fifo_full=False):
        if self.core_reset or fifo_full or not self.guard_open():
            self.error |= ERROR_WEIGHT
            return "dropped"
        self.store[address & 0xFF] = word & ((1 << 128) - 1)
        return "accepted"

    def config(self):
        groups = self.layer_groups()
        return {"width": 128 * ((self.frame_shape & 0x7) + 1),
                "height": 16 * (((self.frame_shape >> 8) & 0x3F) + 1),
                "threshold": to_signed(self.threshold, 8),
                "groups": groups,
                "shifts": [(self.layer[index] >> 8) & 0x1F for index in range(len(groups))],
                "relu": [(self.layer[index] >> 16) & 1 for index in range(len(groups))]}

    def network(self):
        config = self.config()
        matrices = unpack_weight_store(self.store, config["groups"])
        return [{"matrix": matrix, "shift": shift, "relu": relu}
                for matrix, shift, relu in zip(matrices, config["shifts"], config["relu"])]


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(directory, name):
    prefix = os.path.join(directory, name + "_")
    registers = RegisterFile()

    # Program the registers in file order, then the weights
    pairs = read_hex(prefix + "regs.hex")
    if pairs[-1] != 0xFFFFFFFF:
        raise ValueError("%sregs.hex does not end with ffffffff" % prefix)
    for index in range(0, len(pairs) - 1, 2):
        outcome = registers.write(pairs[index], pairs[index + 1])
        if outcome != "accepted":
            raise ValueError("register write %03x %s" % (pairs[index], outcome))
        registers.clock()
    for address, word in enumerate(read_hex(prefix + "weights.hex")):
        if registers.load_weight(address, word) != "accepted":
            raise ValueError("weight word %d dropped" % address)
    if not registers.table_valid():
        raise ValueError("layer table of case %s is not valid" % name)

    # Split the pixel beats into frames
    config = registers.config()
    beats = read_hex(prefix + "pixels.hex")
    per_frame = config["width"] // 4 * config["height"]
    if len(beats) % per_frame:
        raise ValueError("%spixels.hex does not hold whole frames" % prefix)
    frames = [beats_to_frame(beats[start:start + per_frame], config["width"], config["height"])
              for start in range(0, len(beats), per_frame)]
    return registers, frames


def run_case(directory, name):
    registers, frames = load_case(directory, name)
    config = registers.config()
    network = registers.network()
    return [run_frame(frame, config, network, number) for number, frame in enumerate(frames)]


def describe(entry_word):
    fields = decode_candidate_word(entry_word)
    if fields["empty"]:
        return "frame %d  empty" % fields["frame"]
    return ("frame %d  rank %2d  x %3d  y %3d  score %4d  angle %2d  type %d"
            % (fields["frame"], fields["rank"], fields["x"], fields["y"],
               fields["score"], fields["angle"], fields["type"]))


def main():
    default_directory = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                     os.pardir, "tests", "cases")
    parser = argparse.ArgumentParser(description="Run a generated case through the reference model.")
    parser.add_argument("--case", required=True, help="case name, for example tiny")
    parser.add_argument("--dir", default=default_directory, help="folder of the case files")
    arguments = parser.parse_args()

    # Run the case and print its candidate list per frame
    results = run_case(arguments.dir, arguments.case)
    words = []
    for result in results:
        for word in result["words"]:
            print("%016x  %s" % (word, describe(word)))
        words.extend(result["words"])

    # Compare with the committed candidate file
    expected = read_hex(os.path.join(arguments.dir, arguments.case + "_cands.hex"))
    if words != expected:
        print("MISMATCH: the model differs from %s_cands.hex" % arguments.case)
        return 1
    print("%d candidate beats over %d frames, identical to %s_cands.hex"
          % (len(words), len(results), arguments.case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
