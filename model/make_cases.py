# Testbench case generator

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import dsc_model as model

CASE_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"


@dataclass
class CaseSpec:
    name: str
    in_channels: int
    out_channels: int
    stride: int
    rows: int
    seed: int
    input_limit: int = 255


SPECS = [
    CaseSpec("workload", 64, 64, 1, 16, seed=1001),
    CaseSpec("stride2", 24, 16, 2, 8, seed=1002),
    CaseSpec("small8", 8, 64, 1, 4, seed=1003),
    CaseSpec("small16", 16, 32, 1, 3, seed=1004),
    CaseSpec("sparse", 32, 24, 1, 6, seed=1005),
    CaseSpec("zero", 64, 64, 1, 2, seed=1006),
    CaseSpec("mini", 8, 8, 1, 1, seed=1007, input_limit=15),
]

SPARSE_ZERO_ROW = 2
SPARSE_ZERO_CHANNEL = 5
SPARSE_FORCED_COUNTS = [0, 1, 2, 3, 4, 5, 6, 7, 9, 14, 15, 16]


# Nonzero patterns of the depthwise outputs

def random_pattern(spec, width, rng, density):
    return np.array([[[rng.random() < density for _ in range(width)]
                      for _ in range(spec.rows)]
                     for _ in range(spec.in_channels)])


def workload_pattern(spec, width, rng):
    pattern = np.zeros((spec.in_channels, spec.rows, width), dtype=bool)
    for channel in range(spec.in_channels):
        pattern[channel, 0:6, :] = True
        for row in (6, 7):
            pattern[channel, row, :] = [rng.random() < 0.75 for _ in range(width)]
        for row in range(8, 16):
            pattern[channel, row, rng.sample(range(width), 8)] = True
    return pattern


def sparse_pattern(spec, width, rng):
    pattern = np.zeros((spec.in_channels, spec.rows, width), dtype=bool)
    for row in range(spec.rows):
        if row == SPARSE_ZERO_ROW:
            continue
        others = [rng.randint(0, 6) for _ in range(spec.in_channels - 1 - len(SPARSE_FORCED_COUNTS))]
        counts = SPARSE_FORCED_COUNTS + others
        rng.shuffle(counts)
        counts.insert(SPARSE_ZERO_CHANNEL, 0)
        for channel, count in enumerate(counts):
            pattern[channel, row, rng.sample(range(width), count)] = True
    return pattern


def target_pattern(spec, width, rng):
    if spec.name == "workload":
        return workload_pattern(spec, width, rng)
    if spec.name == "sparse":
        return sparse_pattern(spec, width, rng)
    if spec.name == "zero":
        return np.zeros((spec.in_channels, spec.rows, width), dtype=bool)
    density = {"stride2": 0.7, "small8": 0.8, "small16": 0.6, "mini": 0.7}[spec.name]
    return random_pattern(spec, width, rng, density)


# Requant fitting

def requant_unclamped(sums, scale, bias, shift):
    """Return the requant result before ReLU and saturation, element by element, in int64."""
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (sums * scale - bias + rounding) >> shift


def fit_requant(zero_point, full_point, rng):
    """Return (scale, bias, shift) that map zero_point to 0 and full_point to about 255.

    The shift is drawn from those that keep at least 7 bits of scale, to spread the shifts over the cases.
    """
    span = full_point - zero_point
    if span == 0:
        span = 1
    choices = []
    for shift in range(0, 41):
        scale = round(255 * (1 << shift) / span)
        bias = scale * zero_point
        if 64 <= abs(scale) < (1 << 15) and -(1 << 31) <= bias < (1 << 31):
            choices.append((scale, bias, shift))
    if not choices:
        raise ValueError(f"no requant fits {zero_point} -> {full_point}")
    return rng.choice(choices)


def depthwise_requant(taps, mean_partial, input_limit, rng):
    """Place the zero crossing in the middle of the range that the window's last pixel can reach."""
    reach = int(taps[8]) * input_limit
    low = mean_partial + min(0, reach)
    extent = abs(reach)
    if rng.random() < 0.75:
        return fit_requant(round(low + 0.5 * extent), round(low + 0.95 * extent), rng)
    return fit_requant(round(low + 0.5 * extent), round(low + 0.05 * extent), rng)


def pointwise_requant(sums, rng):
    """Fit one output's requant to the spread of its sums, or to a constant when they are all equal."""
    ordered = sorted(int(value) for value in sums.ravel())
    if ordered[0] == ordered[-1]:
        if rng.random() < 0.25:
            return rng.randint(-(1 << 15), (1 << 15) - 1), rng.randint(-(1 << 31), (1 << 31) - 1), rng.randint(33, 63)
        shift = rng.randint(0, 20)
        level = rng.randint(-40, 300)
        scale = rng.randint(-(1 << 15), (1 << 15) - 1)
        return scale, scale * ordered[0] - (level << shift), shift

    def at(fraction):
        return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]

    if rng.random() < 0.75:
        return fit_requant(at(0.3), at(0.97), rng)
    return fit_requant(at(0.7), at(0.03), rng)


# Case construction

def desired_value(nonzero, rng):
    if not nonzero:
        return rng.randint(-60, 0)
    if rng.random() < 0.04:
        return rng.randint(256, 320)
    return rng.randint(2, 250)


class Steering:
    """Choose each window's last pixel, in raster order, so its depthwise result lands nearest the desired value.

    The last pixel of window (y, x) belongs to no window earlier in raster order,
    so every choice sees final values for all other pixels of its window.
    """

    def __init__(self, spec, taps, requants, inputs, desired):
        self.spec = spec
        self.taps = taps
        self.inputs = inputs
        self.desired = desired
        self.candidates = np.arange(spec.input_limit + 1, dtype=np.int64)
        self.scale = np.array([entry[0] for entry in requants], dtype=np.int64)[:, None]
        self.bias = np.array([entry[1] for entry in requants], dtype=np.int64)[:, None]
        self.shift = np.array([entry[2] for entry in requants], dtype=np.int64)[:, None]

    def window(self, row, column):
        stride = self.spec.stride
        return (slice(stride * row, stride * row + 3), slice(stride * column, stride * column + 3))

    def results(self, channels, row, column):
        """Return the unclamped results of window (row, column) for every candidate last pixel."""
        stride = self.spec.stride
        rows, columns = self.window(row, column)
        saved = self.inputs[channels, stride * row + 2, stride * column + 2].copy()
        self.inputs[channels, stride * row + 2, stride * column + 2] = 0
        window = self.inputs[channels, rows, columns].reshape(len(channels), model.TAPS)
        self.inputs[channels, stride * row + 2, stride * column + 2] = saved
        partial = (window * self.taps[channels]).sum(axis=1)
        sums = partial[:, None] + self.taps[channels, 8, None] * self.candidates[None, :]
        return requant_unclamped(sums, self.scale[channels], self.bias[channels], self.shift[channels])

    def allowed(self, results, channels, row, column):
        wanted = self.desired[channels, row, column][:, None]
        return np.where(wanted > 0, results >= 1, results <= 0)

    def holds(self, channel, row, column):
        """Tell whether window (row, column) of one channel still meets its zero pattern."""
        stride = self.spec.stride
        current = self.inputs[channel, stride * row + 2, stride * column + 2]
        result = self.results([channel], row, column)[0, current]
        return (result >= 1) == (self.desired[channel, row, column] > 0)

    def choose(self, channels, row, column):
        results = self.results(channels, row, column)
        allowed = self.allowed(results, channels, row, column)
        distance = np.abs(results - self.desired[channels, row, column][:, None]) + np.where(allowed, 0, 1 << 40)
        self.inputs[channels, self.spec.stride * row + 2, self.spec.stride * column + 2] = \
            self.candidates[np.argmin(distance, axis=1)]
        return allowed.any(axis=1)

    def contains(self, row, column, pixel):
        rows, columns = self.window(row, column)
        return rows.start <= pixel[0] < rows.stop and columns.start <= pixel[1] < columns.stop

    def repair(self, channel, row, column):
        """Move one other pixel of the window, keeping every earlier window that shares it, until the window is met."""
        stride = self.spec.stride
        for tap in sorted(range(model.TAPS - 1), key=lambda tap: -abs(int(self.taps[channel, tap]))):
            pixel = (stride * row + tap // 3, stride * column + tap % 3)
            earlier = [(other_row, other_column)
                       for other_row in range(row + 1) for other_column in range(self.desired.shape[2])
                       if (other_row, other_column) < (row, column) and self.contains(other_row, other_column, pixel)]
            original = int(self.inputs[channel, pixel[0], pixel[1]])
            for value in sorted(range(self.spec.input_limit + 1), key=lambda value: (abs(value - original), value)):
                self.inputs[channel, pixel[0], pixel[1]] = value
                if all(self.holds(channel, *window) for window in earlier) and self.choose([channel], row, column)[0]:
                    return True
            self.inputs[channel, pixel[0], pixel[1]] = original
        self.choose([channel], row, column)
        return False

    def run(self):
        channels = list(range(self.spec.in_channels))
        repairs = 0
        for row in range(self.desired.shape[1]):
            for column in range(self.desired.shape[2]):
                met = self.choose(channels, row, column)
                for channel in np.flatnonzero(~met):
                    repairs += self.repair(int(channel), row, column)
        return repairs


def build_case(spec):
    """Return (layer, inputs, outputs, depthwise outputs) of one case."""
    rng = random.Random(spec.seed)
    width = 16 if spec.stride == 1 else 8
    input_rows = spec.stride * spec.rows + 2

    # Draw taps with a strong last tap, which steers each window
    taps = np.array([[rng.randint(-24, 24) for _ in range(8)] + [rng.choice((-1, 1)) * rng.randint(64, 127)]
                     for _ in range(spec.in_channels)], dtype=np.int64)
    taps[0, 8] = -128
    taps[1, 8] = 127

    # Draw the inputs and the pattern
    inputs = np.array([[[rng.randint(0, spec.input_limit) for _ in range(model.ROW_PIXELS)]
                        for _ in range(input_rows)]
                       for _ in range(spec.in_channels)], dtype=np.int64)
    pattern = target_pattern(spec, width, rng)
    desired = np.vectorize(lambda nonzero: desired_value(bool(nonzero), rng), otypes=[np.int64])(pattern)

    # Fit the depthwise requant to the mean of the other eight taps
    mean_partial = taps[:, :8].sum(axis=1) * inputs.mean()
    requants = [depthwise_requant(taps[channel], float(mean_partial[channel]), spec.input_limit, rng)
                for channel in range(spec.in_channels)]

    # Steer the inputs onto the pattern
    repairs = Steering(spec, taps, requants, inputs, desired).run()
    print(f"  {repairs} windows repaired", flush=True)

    # Draw the weights and fit the pointwise requant to the sums
    weights = np.array([[rng.randint(-128, 127) for _ in range(spec.in_channels)]
                        for _ in range(spec.out_channels)], dtype=np.int64)
    depthwise_layer = model.Layer(spec.in_channels, spec.out_channels, spec.stride, spec.rows, taps, weights,
                                  requants, [(1, 0, 0)] * spec.out_channels)
    depthwise_outputs = model.depthwise(depthwise_layer, inputs)
    sums = np.einsum("oc,cyx->oyx", weights, depthwise_outputs)
    layer = model.Layer(spec.in_channels, spec.out_channels, spec.stride, spec.rows, taps, weights, requants,
                        [pointwise_requant(sums[output], rng) for output in range(spec.out_channels)])

    check_pattern(spec, depthwise_outputs, pattern)
    outputs = model.run_layer(layer, inputs)
    return layer, inputs, outputs, depthwise_outputs


def check_pattern(spec, depthwise_outputs, pattern):
    """Raise unless the depthwise outputs meet the case's zero pattern and its stated properties."""
    misses = int(((depthwise_outputs != 0) != pattern).sum())
    if misses:
        raise RuntimeError(f"{spec.name}: {misses} depthwise outputs miss their zero pattern")

    nonzero_counts = (depthwise_outputs != 0).sum(axis=2)
    if spec.name == "workload":
        if not (depthwise_outputs[:, 0:6, :] != 0).all():
            raise RuntimeError("workload: rows 0..5 are not dense")
        if not (nonzero_counts[:, 8:16] == 8).all():
            raise RuntimeError("workload: rows 8..15 do not have 8 zeros in every channel")
    if spec.name == "sparse":
        residues = {int(count) % 4 for count in nonzero_counts.ravel()}
        if residues != {0, 1, 2, 3} or not (nonzero_counts == 0).any():
            raise RuntimeError("sparse: channel counts miss a residue mod 4 or an all-zero channel")
        if not (nonzero_counts == 0).all(axis=0).any():
            raise RuntimeError("sparse: no row is all zero")
    if spec.name == "zero" and depthwise_outputs.any():
        raise RuntimeError("zero: a depthwise output is nonzero")


def generate_cases():
    """Return ({file name: text}, summary rows) for every case."""
    files = {}
    summary = []
    for spec in SPECS:
        print(f"building {spec.name}", flush=True)
        layer, inputs, outputs, depthwise_outputs = build_case(spec)

        # Fill every ignored SRAM bit from the case's own stream
        rng = random.Random(spec.seed + 500)
        weight_words = model.weight_image(layer, rng.getrandbits)
        param_words = model.param_image(layer, rng.getrandbits)

        for suffix, text in model.case_files(layer, inputs, outputs, weight_words, param_words).items():
            files[f"{spec.name}.{suffix}"] = text
        summary.append({
            "name": spec.name,
            "in_channels": layer.in_channels,
            "out_channels": layer.out_channels,
            "stride": layer.stride,
            "rows": layer.rows,
            "beats_in": layer.input_beats,
            "beats_out": layer.result_beats,
            "depthwise_zero": float((depthwise_outputs == 0).mean()),
            "result_zero": float((outputs == 0).mean()),
            "result_full": float((outputs == 255).mean()),
            "result_distinct": len(np.unique(outputs)),
            "depthwise_outputs": depthwise_outputs,
        })
    return files, summary


def print_summary(summary):
    print(f"{'case':<9} {'C_in':>4} {'C_out':>5} {'stride':>6} {'rows':>4} {'beats in':>8} {'beats out':>9} "
          f"{'dw zero':>7} {'res 0':>6} {'res 255':>7} {'distinct':>8}")
    for entry in summary:
        print(f"{entry['name']:<9} {entry['in_channels']:>4} {entry['out_channels']:>5} {entry['stride']:>6} "
              f"{entry['rows']:>4} {entry['beats_in']:>8} {entry['beats_out']:>9} "
              f"{entry['depthwise_zero']:>7.1%} {entry['result_zero']:>6.1%} {entry['result_full']:>7.1%} "
              f"{entry['result_distinct']:>8}")

    # Quote the pointwise budget of the workload rows
    workload = next(entry for entry in summary if entry["name"] == "workload")
    for label, rows in (("dense rows 0..5", range(0, 6)), ("half-zero rows 8..15", range(8, 16))):
        for outs_per_pass in (8, 10, 12):
            cycles = {model.pointwise_row_cycles(model.channel_entry_counts(workload["depthwise_outputs"][:, row, :]),
                                                 workload["out_channels"], 16, outs_per_pass) for row in rows}
            print(f"workload {label}: pointwise estimate {'/'.join(str(value) for value in sorted(cycles))} "
                  f"cycles per row at P = {outs_per_pass}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY, help="case directory")
    arguments = parser.parse_args()

    files, summary = generate_cases()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        with open(arguments.out / name, "w", newline="\n") as handle:
            handle.write(text)
    print(f"wrote {len(files)} files to {arguments.out}")
    print_summary(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
