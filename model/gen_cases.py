#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

import dnr_model as model

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# Channels 0 to 3 of the requant case see only positive products and 4 to 7 only negative ones
HIDDEN_CLASSES = ["positive"] * 4 + ["negative"] * 4 + ["mixed"] * 8
HIDDEN_ROLES = [
    ("fit", 98.0), ("gain", 8.0), ("fixed", 65535, 31), ("fixed", 1, 0),
    ("fit", 98.0), ("gain", 8.0), ("fixed", 65535, 0), ("fixed", 0, 9),
    ("fixed", 0, 31), ("fixed", 65535, 31), ("fixed", 65535, 0), ("half", 1, 1),
    ("quarter", 5, 3), ("fit", 98.0), ("fit", 95.0), ("fit", 99.5),
]
OUTPUT_CLASSES = ["mixed"] + ["positive"] * 3 + ["negative"] * 3 + ["mixed"] * 9
OUTPUT_ROLES = [
    ("fit", 98.0), ("fit", 98.0), ("gain", 8.0), ("fixed", 65535, 31),
    ("fit", 98.0), ("fixed", 1, 0), ("fixed", 0, 17), ("fixed", 65535, 0),
    ("half", 1, 1),
] + [("fit", 98.0)] * 7

# Vectors of the warp case, (dx, dy) for block rows 0 and 1
WARP_VECTORS = [
    [(-200, -37), (96, 96), (23, -16), (32767, 5)],
    [(-32768, 97), (-48, 32), (0, 0), (-96, -96)],
]


class Case:
    def __init__(self, name, width, height, seed, purpose):
        self.name = name
        self.width = width
        self.height = height
        self.seed = seed
        self.purpose = purpose


CASES = [
    Case("workload", 128, 8, 101, "random data and weights, steady-state throughput"),
    Case("halfrate", 128, 6, 102, "random data and weights, half-rate input"),
    Case("backpressure", 64, 6, 103, "random data and weights, output backpressure"),
    Case("warp", 64, 18, 104, "vectors at and beyond 6 pixels, strip edges"),
    Case("requant", 64, 4, 105, "product signs, scale and shift extremes, saturation"),
    Case("reset", 64, 3, 106, "small strip for reset and APB runs"),
    Case("row", 64, 1, 107, "one-row strip for the reset event runs"),
]


# Streams

def random_streams(rng, case):
    count = case.width * case.height
    pixels = rng.integers(0, 1 << 12, count)
    noise = rng.integers(0, 1 << 8, count)
    if case.name == "requant":
        pixels = rng.integers(2064, 1 << 12, count)
        noise = rng.integers(129, 1 << 8, count)

    # Fill the ignored bits 31:20 too
    spare = rng.integers(0, 1 << 12, count)
    pixel_words = pixels | (noise << 12) | (spare << 20)

    hidden = rng.integers(-128, 128, (case.height, case.width, model.HIDDEN_CHANNELS))
    if case.name == "requant":
        hidden[..., :4] = rng.integers(1, 128, (case.height, case.width, 4))
    hidden_words = model.join_hidden_words(hidden)

    shape = (-(-case.height // model.BLOCK), case.width // model.BLOCK)
    dx = rng.integers(-110, 111, shape)
    dy = rng.integers(-110, 111, shape)
    if case.name == "warp":
        dx = np.array([[vector[0] for vector in row] for row in WARP_VECTORS])
        dy = np.array([[vector[1] for vector in row] for row in WARP_VECTORS])
    return pixel_words, hidden_words, model.join_vector_words(dx, dy)


# Weights

def random_weights(rng):
    return rng.integers(0, 256, (model.PARAMETER_BASE, model.CHANNELS), dtype=np.int64)


def signed_weights(rng, sign, shape):
    magnitude = rng.integers(1, 128, shape)
    return np.where(sign >= 0, magnitude, -magnitude)


def balanced_weights(rng, layer, inputs, draws=4):
    # Draw candidates 16 at a time and keep the one whose accumulators split most evenly by sign
    taps = layer.kernel * layer.kernel
    best = None
    best_score = 2.0
    for _ in range(draws):
        candidates = rng.integers(-128, 128, (taps, layer.inputs, model.CHANNELS))
        weights = candidates[0] if layer.kernel == 1 else candidates
        accumulators = model.accumulate(inputs, weights, layer.kernel)
        scores = np.abs(np.mean(accumulators < 0, axis=(0, 1)) - 0.5)
        pick = int(np.argmin(scores))
        if scores[pick] < best_score:
            best_score = scores[pick]
            best = candidates[:, :, pick]
    return best


def requant_layer_weights(rng, index, inputs):
    layer = model.LAYERS[index]
    last = index == len(model.LAYERS) - 1
    classes = OUTPUT_CLASSES if last else HIDDEN_CLASSES
    roles = OUTPUT_ROLES if last else HIDDEN_ROLES
    taps = layer.kernel * layer.kernel
    weights = np.zeros((taps, layer.inputs, model.CHANNELS), dtype=np.int64)

    # Give every input its sign class
    if index == 0:
        input_sign = np.array([1] * 6 + [0] * 4)
        mixed_inputs = (6, 7, 8)
    else:
        input_sign = np.array([1] * 4 + [-1] * 4 + [0] * 8)
        mixed_inputs = (13, 14, 15)

    for channel in range(model.CHANNELS):
        role = roles[channel]
        if role[0] == "half":
            weights[taps // 2, mixed_inputs[0], channel] = 1
            continue
        if role[0] == "quarter":
            weights[taps // 2, mixed_inputs[1], channel] = -3
            weights[taps // 2, mixed_inputs[2], channel] = 1
            continue
        if classes[channel] == "mixed":
            weights[:, :, channel] = balanced_weights(rng, layer, inputs)
            continue

        # Make every product of a signed class share one sign
        sign = input_sign if classes[channel] == "positive" else -input_sign
        column = signed_weights(rng, np.broadcast_to(sign, (taps, layer.inputs)), (taps, layer.inputs))
        weights[:, :, channel] = np.where(sign != 0, column, 0)

    return weights.reshape(layer.words, model.CHANNELS)


# Parameters

def fitted_parameters(rng, accumulators, percentile, gain=1.0):
    level = max(float(np.percentile(np.abs(accumulators), percentile)), 1.0)
    multiplier = gain * 127.0 / level
    shift = int(np.floor(np.log2(65535.0 / multiplier))) - int(rng.integers(0, 4))
    shift = min(max(shift, 0), 31)
    scale = min(max(int(round(multiplier * 2.0 ** shift)), 1), 65535)
    return scale, shift


def layer_parameters(rng, case, index, accumulators):
    scales = np.zeros(model.CHANNELS, dtype=np.int64)
    shifts = np.zeros(model.CHANNELS, dtype=np.int64)
    last = index == len(model.LAYERS) - 1
    for channel in range(model.CHANNELS):
        values = accumulators[..., channel]
        role = ("fit", float(rng.uniform(97.5, 99.5)))
        if case.name == "requant":
            role = OUTPUT_ROLES[channel] if last else HIDDEN_ROLES[channel]
        if role[0] == "fit":
            scales[channel], shifts[channel] = fitted_parameters(rng, values, role[1])
        elif role[0] == "gain":
            scales[channel], shifts[channel] = fitted_parameters(rng, values, 98.0, role[1])
        else:
            scales[channel], shifts[channel] = role[1], role[2]
    return scales, shifts


def store_parameters(memory, rng, index, scales, shifts):
    base = model.PARAMETER_BASE + 3 * index
    for channel in range(model.CHANNELS):
        word = base + channel // 8
        memory[word, 2 * (channel % 8)] = scales[channel] & 0xFF
        memory[word, 2 * (channel % 8) + 1] = scales[channel] >> 8

    # Set the ignored bits 7:5 of every shift byte
    spare = rng.integers(0, 8, model.CHANNELS)
    memory[base + 2] = shifts | (spare << 5)


# Whole case

def build_case(case):
    rng = np.random.default_rng(case.seed)
    pixel_words, hidden_words, vector_words = random_streams(rng, case)

    memory = np.zeros((model.WEIGHT_WORDS, model.CHANNELS), dtype=np.int64)
    if case.name != "requant":
        memory[:model.PARAMETER_BASE] = random_weights(rng)

    # Fit each layer's parameters to the accumulators that it sees
    pixels, noise = model.split_pixel_words(pixel_words, case.width, case.height)
    state = model.split_hidden_words(hidden_words, case.width, case.height)
    dx, dy = model.split_vector_words(vector_words, case.width, case.height)
    values = model.first_layer_inputs(pixels, noise, model.warp(state, dx, dy))
    for index, layer in enumerate(model.LAYERS):
        if case.name == "requant":
            words = requant_layer_weights(rng, index, values)
            memory[layer.first:layer.first + layer.words] = words & 0xFF
        weights = model.layer_weights(memory.astype(np.uint8), layer)
        accumulators = model.accumulate(values, weights, layer.kernel)
        scales, shifts = layer_parameters(rng, case, index, accumulators)
        store_parameters(memory, rng, index, scales, shifts)
        values = model.requantize(accumulators, scales, shifts)

    # Keep byte 15 of the first parameter word apart from the last weight word
    last_weight = model.PARAMETER_BASE - 1
    if memory[last_weight, 15] == memory[model.PARAMETER_BASE, 15]:
        memory[last_weight, 15] ^= 0x5A

    memory = memory.astype(np.uint8)
    trace = model.trace_strip(memory, pixel_words, hidden_words, vector_words, case.width, case.height)
    streams = {
        "pix_in": pixel_words,
        "hid_in": hidden_words,
        "mv_in": vector_words,
    }
    return memory, streams, trace


def saturation_shares(trace):
    shares = []
    for layer in model.LAYERS:
        values = trace[layer.name][..., :layer.outputs]
        low = float(np.mean(values == -128))
        high = float(np.mean(values == 127))
        shares.append((layer.name, low, high))
    return shares


def write_case(case, folder):
    memory, streams, trace = build_case(case)
    folder.mkdir(parents=True, exist_ok=True)
    comment = "generated by %s, case %s (%s)" % (GENERATOR, case.name, case.purpose)
    model.write_hex(folder / "meta.hex", [case.width, case.height], 4, comment)
    model.write_hex(folder / "weights.hex", model.memory_to_words(memory), 32, comment)
    model.write_hex(folder / "pix_in.hex", streams["pix_in"], 8, comment)
    model.write_hex(folder / "hid_in.hex", streams["hid_in"], 16, comment)
    model.write_hex(folder / "mv_in.hex", streams["mv_in"], 8, comment)
    model.write_hex(folder / "pix_out.hex", trace["pix_out"].reshape(-1), 4, comment)
    model.write_hex(folder / "hid_out.hex", model.join_hidden_words(trace["hid_out"]), 16, comment)
    return trace


def generate(root, quiet=False):
    root = pathlib.Path(root)
    for case in CASES:
        trace = write_case(case, root / case.name)
        if quiet:
            continue
        print("wrote %s: %d x %d, %s" % (root / case.name, case.width, case.height, case.purpose))
        shares = saturation_shares(trace)
        text = ", ".join("%s %.1f%% (%.1f%% low)" % (name, 100 * (low + high), 100 * low)
                         for name, low, high in shares)
        print("  saturated outputs: %s" % text)
        clamped = float(np.mean(trace["pix_out"] == 0))
        print("  denoised pixels clamped at 0: %.1f%%" % (100 * clamped))


def check(root):
    root = pathlib.Path(root)
    good = True
    with tempfile.TemporaryDirectory() as scratch:
        print("regenerating into %s" % scratch)
        generate(scratch, quiet=True)
        for case in CASES:
            fresh = pathlib.Path(scratch) / case.name
            names = sorted(path.name for path in fresh.iterdir())
            stored = root / case.name
            if stored.is_dir():
                extra = sorted(set(path.name for path in stored.iterdir()) - set(names))
            else:
                extra = []
            for name in extra:
                print("  %s/%s is not generated" % (case.name, name))
                good = False
            for name in names:
                if not (stored / name).is_file():
                    print("  %s/%s is missing" % (case.name, name))
                    good = False
                elif not filecmp.cmp(fresh / name, stored / name, shallow=False):
                    print("  %s/%s differs" % (case.name, name))
                    good = False
            print("  %s checked" % case.name)
    print("PASS" if good else "FAIL: tests/cases differs from the generator")
    return good


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of the denoiser.")
    parser.add_argument("--out", default=str(CASES_DIR), help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args(argv)
    if args.check:
        return 0 if check(args.out) else 1
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
