# Reference model tests

import sys
from pathlib import Path

import numpy as np
import pytest

MODEL_DIRECTORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL_DIRECTORY))

import dsc_model as model  # noqa: E402
import make_cases  # noqa: E402

CASE_DIRECTORY = MODEL_DIRECTORY.parent / "tests" / "cases"
CASE_NAMES = [spec.name for spec in make_cases.SPECS]


def make_layer(in_channels=8, out_channels=8, stride=1, rows=1, taps=None, weights=None,
               depthwise_requant=None, pointwise_requant=None):
    return model.Layer(
        in_channels, out_channels, stride, rows,
        np.zeros((in_channels, 9), dtype=np.int64) if taps is None else taps,
        np.zeros((out_channels, in_channels), dtype=np.int64) if weights is None else weights,
        depthwise_requant or [(1, 0, 0)] * in_channels,
        pointwise_requant or [(1, 0, 0)] * out_channels)


@pytest.fixture(scope="module")
def fresh_cases():
    return make_cases.generate_cases()


@pytest.fixture(scope="module")
def committed_cases():
    return {name: model.read_case(CASE_DIRECTORY, name) for name in CASE_NAMES}


# Requant

@pytest.mark.parametrize("accumulator, scale, bias, shift, expected", [
    (100, 3, 50, 2, 63),            # 62.5 rounds up
    (9, 1, 0, 2, 2),                # 2.25
    (10, 1, 0, 2, 3),               # 2.5 rounds up
    (11, 1, 0, 2, 3),               # 2.75
    (-1, 2, 0, 2, 0),               # -0.5 rounds to 0
    (7, 5, 0, 0, 35),               # shift 0 adds nothing
    (7, 5, -3, 0, 38),
    (1, 1, 0, 0, 1),
    (-100, 10, 0, 1, 0),            # negative gives 0
    (5, -1, 0, 0, 0),
    (0, 1, 1, 0, 0),
    (255, 1, 0, 0, 255),
    (256, 1, 0, 0, 255),            # saturates
    (1000, 1, 0, 0, 255),
    (511, 1, 0, 1, 255),            # 255.5 rounds to 256, then saturates
    (509, 1, 0, 1, 255),            # 254.5 rounds up to 255
    (507, 1, 0, 1, 254),
    (-(1 << 21), -(1 << 15), -(1 << 31), 30, 66),   # (2^36 + 2^31) / 2^30 = 66
    (-(1 << 21), -(1 << 15), -(1 << 31), 28, 255),
    (-(1 << 21), -(1 << 15), -(1 << 31), 37, 1),    # 0.515 rounds up
    (-(1 << 21), -(1 << 15), -(1 << 31), 38, 0),
    (-(1 << 21), -(1 << 15), -(1 << 31), 40, 0),
    (-(1 << 21), -(1 << 15), -(1 << 31), 63, 0),
    ((1 << 21) - 1, -(1 << 15), (1 << 31) - 1, 63, 0),
    (0, 0, -(1 << 31), 23, 255),    # 2^31 / 2^23 = 256
    (0, 0, -(1 << 31), 24, 128),
    (0, 0, (1 << 31) - 1, 0, 0),
    (-1000, -(1 << 15), 0, 17, 250),  # 250.0 exactly
    (-1001, -(1 << 15), 0, 17, 250),  # 250.25
    ((1 << 15), (1 << 15) - 1, 0, 23, 128),  # 127.996 rounds to 128
])
def test_requant_values(accumulator, scale, bias, shift, expected):
    assert model.requant(accumulator, scale, bias, shift) == expected


@pytest.mark.parametrize("scale, bias, shift", [
    (1 << 15, 0, 0), (-(1 << 15) - 1, 0, 0), (1, 1 << 31, 0), (1, -(1 << 31) - 1, 0), (1, 0, 64), (1, 0, -1),
])
def test_requant_rejects_out_of_range_fields(scale, bias, shift):
    with pytest.raises(ValueError):
        model.requant(0, scale, bias, shift)


# Depthwise

def test_depthwise_hand_example():
    taps = np.zeros((8, 9), dtype=np.int64)
    taps[0, 0] = 1
    taps[1, :] = -1
    taps[2, 8] = 2
    inputs = np.zeros((8, 3, 18), dtype=np.int64)
    inputs[0] = np.arange(18)[None, :]
    inputs[1] = 10
    inputs[2] = np.arange(3)[:, None] * 18 + np.arange(18)[None, :]
    inputs[3] = 200
    requants = [(1, 0, 0), (-2, 0, 0), (3, 6, 1)] + [(1, 0, 0)] * 5
    layer = make_layer(taps=taps, depthwise_requant=requants)

    sums = model.depthwise_sums(layer, inputs)
    outputs = model.depthwise(layer, inputs)
    columns = np.arange(16)
    assert sums[0, 0].tolist() == columns.tolist()
    assert sums[1, 0].tolist() == [-90] * 16
    assert sums[2, 0].tolist() == (76 + 2 * columns).tolist()
    assert outputs[0, 0].tolist() == columns.tolist()
    assert outputs[1, 0].tolist() == [180] * 16
    assert outputs[2, 0].tolist() == (111 + 3 * columns).tolist()
    assert not outputs[3:].any()


def test_depthwise_rejects_bad_inputs():
    layer = make_layer()
    with pytest.raises(ValueError):
        model.depthwise(layer, np.zeros((8, 2, 18), dtype=np.int64))
    with pytest.raises(ValueError):
        model.depthwise(layer, np.full((8, 3, 18), 256, dtype=np.int64))


def test_stride2_selection():
    rows = 2
    taps = np.zeros((8, 9), dtype=np.int64)
    taps[0, 0] = 1
    taps[1, 8] = 1
    taps[2, 5] = 1
    taps[3:, :] = 1
    layer = make_layer(stride=2, rows=rows, taps=taps)
    assert layer.input_rows == 6 and layer.width == 8
    generator = np.random.default_rng(7)
    inputs = generator.integers(0, 256, size=(8, 6, 18))
    sums = model.depthwise_sums(layer, inputs)

    # Check the window corners
    for row in range(rows):
        assert sums[0, row].tolist() == inputs[0, 2 * row, 0:16:2].tolist()
        assert sums[1, row].tolist() == inputs[1, 2 * row + 2, 2:18:2].tolist()
        assert sums[2, row].tolist() == inputs[2, 2 * row + 1, 2:18:2].tolist()

    # Change the last input row and column 17: nothing moves
    changed = inputs.copy()
    changed[:, 5, :] = 255 - changed[:, 5, :]
    changed[:, :, 17] = 255 - changed[:, :, 17]
    assert (model.depthwise_sums(layer, changed) == sums).all()

    # Change input row 4 or column 16: the sums move
    for row, column in ((4, slice(None)), (slice(None), 16)):
        changed = inputs.copy()
        changed[:, row, column] = 255 - changed[:, row, column]
        assert (model.depthwise_sums(layer, changed) != sums).any()


# Entries

@pytest.mark.parametrize("nonzero, entries", [(0, 4), (1, 4), (3, 4), (4, 4), (5, 8), (8, 8), (9, 12), (12, 12),
                                              (13, 16), (16, 16)])
def test_entry_counts(nonzero, entries):
    values = [0] * 16
    for column in range(nonzero):
        values[15 - column] = column + 1
    result = model.channel_entries(values)
    assert len(result) == entries
    assert sum(1 for entry in result if entry & model.ENTRY_END) == 1
    last = max(nonzero - 1, 0)
    assert result[last] & model.ENTRY_END
    assert result[last + 1:] == [0] * (entries - last - 1)


def test_entry_fields():
    assert model.channel_entries([0, 7, 0, 0, 9] + [0] * 11) == [0x0107, 0x1409, 0, 0]
    assert model.channel_entries([0] * 16) == [0x1000, 0, 0, 0]
    assert model.channel_entries([0] * 15 + [255]) == [0x1FFF, 0, 0, 0]
    assert model.channel_entries([0] * 8) == [0x1000, 0, 0, 0]
    assert model.channel_entries(list(range(1, 17)))[15] == 0x1F10
    assert model.entry_words([0x0107, 0x1409, 0, 0]) == [0x14090107, 0]


def test_row_words_round_trip_and_checks():
    row = np.array([[0, 7, 0, 0, 9] + [0] * 11, [0] * 16, list(range(1, 17))] + [[3] * 16] * 5)
    words = model.entry_words(model.row_entries(row))
    assert len(words) == 2 + 2 + 8 + 5 * 8
    channels = model.decode_row_words(words, 8, 16)
    assert [columns.tolist() for columns, _ in channels[:2]] == [[1, 4], []]
    assert channels[2][1].tolist() == list(range(1, 17))

    # Reject a pad after end-of-channel, a missing end and a wrong channel count
    with pytest.raises(ValueError):
        model.decode_row_words([words[0], words[1] | 1] + words[2:], 8, 16)
    with pytest.raises(ValueError):
        model.decode_row_words(words[:-2] + [words[-2], words[-1] & ~(model.ENTRY_END << 16)], 8, 16)
    with pytest.raises(ValueError):
        model.decode_row_words(words, 16, 16)


def test_ring_location():
    assert model.ring_location(0) == (0, 0)
    assert model.ring_location(5) == (1, 1)
    assert model.ring_location(1023) == (3, 255)
    assert model.ring_location(1024) == (0, 0)


# Pointwise

def test_pointwise_hand_example():
    depthwise_row = np.zeros((8, 16), dtype=np.int64)
    columns = np.arange(16)
    depthwise_row[0] = columns
    depthwise_row[1] = 180
    depthwise_row[2] = 111 + 3 * columns
    weights = np.zeros((8, 8), dtype=np.int64)
    weights[0, 0] = 1
    weights[1, 1:3] = [1, -1]
    weights[2, 0:2] = [2, -1]
    weights[3, 1] = 127
    weights[4, 0:3] = [-128, -128, -128]
    requants = [(1, 0, 0)] * 3 + [(1, 0, 7), (-1, 0, 8)] + [(1, -17, 0)] * 3
    layer = make_layer(weights=weights, pointwise_requant=requants)

    expected = np.zeros((8, 16), dtype=np.int64)
    expected[0] = columns
    expected[1] = 69 - 3 * columns
    expected[3] = 179                                    # 22860 / 128 = 178.6
    expected[4] = 146 + 2 * columns                      # 145.5 + 2x rounds up
    expected[5:] = 17

    words = model.entry_words(model.row_entries(depthwise_row))
    for outs_per_pass in range(6, 13):
        result = model.pointwise_row(words, model.weight_image(layer), requants, 8, 8, 16, outs_per_pass)
        assert result.tolist() == expected.tolist()
    assert model.pointwise_direct(layer, depthwise_row[:, None, :])[:, 0, :].tolist() == expected.tolist()


def test_whole_layer_hand_example():
    taps = np.zeros((8, 9), dtype=np.int64)
    taps[0, 4] = 1
    inputs = np.zeros((8, 3, 18), dtype=np.int64)
    inputs[0, 1, :] = np.arange(18) * 10
    weights = np.zeros((8, 8), dtype=np.int64)
    weights[:, 0] = np.arange(8) - 4
    layer = make_layer(taps=taps, weights=weights, pointwise_requant=[(1, 0, 2)] * 8)
    centre = (np.arange(16) + 1) * 10
    expected = [[min(max(((output - 4) * value + 2) >> 2, 0), 255) for value in centre] for output in range(8)]
    assert model.run_layer(layer, inputs)[:, 0, :].tolist() == expected


def test_outs_per_pass_does_not_change_results(committed_cases):
    for name, (layer, inputs, outputs, _, _) in committed_cases.items():
        depthwise_outputs = model.depthwise(layer, inputs)
        direct = model.pointwise_direct(layer, depthwise_outputs)
        assert (direct == outputs).all(), name
        weights = model.weight_image(layer)
        for row in range(layer.rows):
            words = model.entry_words(model.row_entries(depthwise_outputs[:, row, :]))
            for outs_per_pass in range(6, 13):
                result = model.pointwise_row(words, weights, layer.pointwise_requant, layer.in_channels,
                                             layer.out_channels, layer.width, outs_per_pass)
                assert (result == outputs[:, row, :]).all(), (name, row, outs_per_pass)


def test_outs_per_pass_range():
    words = model.entry_words(model.row_entries(np.zeros((8, 16), dtype=np.int64)))
    for outs_per_pass in (5, 13):
        with pytest.raises(ValueError):
            model.pointwise_row(words, [0] * 256, [(1, 0, 0)] * 8, 8, 8, 16, outs_per_pass)


def test_cycle_estimate():
    assert model.pointwise_row_cycles([16] * 64, 64, 16, 8) == 2064
    assert model.pointwise_row_cycles([8] * 64, 64, 16, 8) == 1040
    assert model.pointwise_row_cycles([16] * 8, 64, 16, 8) == 528
    assert model.pointwise_row_cycles([16] * 64, 64, 16, 10) == 1806
    assert model.pointwise_row_cycles([8] * 64, 64, 16, 10) == 910

    # Passes 10..19, 30..39 and 40..49 span two weight words, so a one-pair channel takes two cycles there
    assert model.pointwise_row_cycles([4] * 64, 64, 16, 10) == 3 * 130 + 3 * 82 + 66
    assert model.pointwise_row_cycles([4] * 64, 64, 8, 8) == 8 * 66


# Streams and images

def test_stream_order():
    layer = make_layer(in_channels=16, out_channels=16, rows=1)
    inputs = np.zeros((16, 3, 18), dtype=np.int64)
    inputs[9, 0, 2] = 0xAB
    inputs[0, 2, 17] = 0x11
    beats = model.input_beats(layer, inputs)
    assert len(beats) == 3 * 2 * 18 == layer.input_beats
    assert beats[18 + 2] == (0xAB << 8, False)
    assert beats[2 * 36 + 17] == (0x11, False)
    assert [index for index, (_, last) in enumerate(beats) if last] == [35, 71, 107]

    outputs = np.zeros((16, 1, 16), dtype=np.int64)
    outputs[15, 0, 15] = 0xCD
    results = model.result_beats(layer, outputs)
    assert len(results) == 32 == layer.result_beats
    assert results[31] == (0xCD << 56, True)
    assert model.beat_value(results[31]) == (1 << 64) | (0xCD << 56)
    assert (model.beats_tensor(results, 16, 1, 16) == outputs).all()
    with pytest.raises(ValueError):
        model.beats_tensor(results[:-1] + [(results[-1][0], False)], 16, 1, 16)


def test_layer_register():
    layer = make_layer(in_channels=24, out_channels=16, stride=2, rows=8)
    assert model.layer_register(layer) == 0x0008_0112
    assert model.decode_layer_register(0x0008_0112) == (24, 16, 2, 8)
    assert model.decode_layer_register(0x0001_0000) == (8, 8, 1, 1)
    assert model.decode_layer_register(0x0010_0077) == (64, 64, 1, 16)
    for value in (0x0000_0000, 0x0011_0000, 0x0009_0100):
        with pytest.raises(ValueError):
            model.decode_layer_register(value)


def test_image_layout():
    taps = np.arange(-4, 5)[None, :].repeat(8, axis=0)
    weights = np.zeros((24, 8), dtype=np.int64)
    weights[17, 3] = -2
    weights[0, 0] = 5
    layer = make_layer(out_channels=24, taps=taps, weights=weights,
                       depthwise_requant=[(-3, -70000, 9)] * 8, pointwise_requant=[(4, 5, 63)] * 24)
    weight_words = model.weight_image(layer)
    assert weight_words[0] == 5
    assert weight_words[13] == 0xFE << 8
    param_words = model.param_image(layer)
    assert param_words[0] == 0x03020100FFFEFDFC
    assert param_words[1] == 0x04
    assert param_words[128] == 0x0009_FFFE_EE90_FFFD
    assert param_words[192 + 23] == 0x003F_0000_0005_0004
    assert param_words[192 + 24] == 0


def test_images_round_trip_with_filled_spare_bits(committed_cases):
    for name, (layer, _, _, weight_words, param_words) in committed_cases.items():
        rebuilt = model.layer_from_images(model.layer_register(layer), weight_words, param_words)
        assert (rebuilt.taps == layer.taps).all() and (rebuilt.weights == layer.weights).all(), name
        assert rebuilt.depthwise_requant == layer.depthwise_requant, name
        assert rebuilt.pointwise_requant == layer.pointwise_requant, name

        # Check that the spare bits carry filler, so the testbench sees them ignored
        assert any(word >> 54 for word in param_words[192:192 + layer.out_channels]), name
        assert any(word >> 8 for word in param_words[1:2 * layer.in_channels:2]), name
        assert weight_words != model.weight_image(layer) or layer.out_channels == 64 and layer.in_channels == 64, name


def test_hex_format_round_trip(tmp_path):
    values = [0, 1, (1 << 64) | 0xFEDCBA9876543210, (1 << 65) - 1]
    text = model.format_hex(values, 17)
    assert text.splitlines()[0] == "// generated by model/make_cases.py; do not edit"
    assert text.splitlines()[3] == "1fedcba9876543210"
    assert model.parse_hex(text, 17) == values
    with pytest.raises(ValueError):
        model.parse_hex(text, 16)
    with pytest.raises(ValueError):
        model.parse_hex(text.split("\n", 1)[1], 17)

    # Write a case and read it back
    layer, inputs, outputs, _ = make_cases.build_case(make_cases.SPECS[-1])
    weight_words = model.weight_image(layer)
    param_words = model.param_image(layer)
    for suffix, file_text in model.case_files(layer, inputs, outputs, weight_words, param_words).items():
        (tmp_path / f"copy.{suffix}").write_text(file_text)
    read_layer, read_inputs, read_outputs, read_weights, read_params = model.read_case(tmp_path, "copy")
    assert (read_inputs == inputs).all() and (read_outputs == outputs).all()
    assert read_weights == weight_words and read_params == param_words
    assert read_layer.pointwise_requant == layer.pointwise_requant


# Cases

def test_committed_cases_are_current(fresh_cases):
    files, _ = fresh_cases
    committed = {path.name for path in CASE_DIRECTORY.iterdir()}
    assert committed == set(files), "tests/cases holds missing or extra files"
    for name, text in files.items():
        assert (CASE_DIRECTORY / name).read_text() == text, f"{name} is stale: run model/make_cases.py"


def test_generation_is_repeatable(fresh_cases):
    files, _ = fresh_cases
    again, _ = make_cases.generate_cases()
    assert again == files


def test_cases_match_the_model(committed_cases):
    for name, (layer, inputs, outputs, _, _) in committed_cases.items():
        assert (model.run_layer(layer, inputs) == outputs).all(), name


def test_case_shapes(committed_cases):
    shapes = {name: (layer.in_channels, layer.out_channels, layer.stride, layer.rows)
              for name, (layer, *_) in committed_cases.items()}
    assert shapes == {"workload": (64, 64, 1, 16), "stride2": (24, 16, 2, 8), "small8": (8, 64, 1, 4),
                      "small16": (16, 32, 1, 3), "sparse": (32, 24, 1, 6), "zero": (64, 64, 1, 2),
                      "mini": (8, 8, 1, 1)}


def test_case_sparsity(committed_cases):
    counts = {}
    for name, (layer, inputs, _, _, _) in committed_cases.items():
        counts[name] = (model.depthwise(layer, inputs) != 0).sum(axis=2)

    assert (counts["workload"][:, 0:6] == 16).all()
    assert (counts["workload"][:, 8:16] == 8).all()
    assert {int(count) % 4 for count in counts["sparse"].ravel()} == {0, 1, 2, 3}
    assert (counts["sparse"] == 0).any()
    assert (counts["sparse"] == 0).all(axis=0).any()
    assert not counts["zero"].any()
    assert (counts["mini"] > 0).any() and (counts["mini"] < 16).any()


def test_case_value_spread(committed_cases):
    for name, (layer, inputs, outputs, _, _) in committed_cases.items():
        depthwise_outputs = model.depthwise(layer, inputs)
        if name == "zero":
            assert (outputs == outputs[:, :1, :1]).all()
            assert len(np.unique(outputs)) >= 16
            continue
        assert (outputs == 0).mean() < 0.5, name
        assert (outputs == 255).mean() < 0.1, name
        assert len(np.unique(outputs)) >= 0.4 * min(outputs.size, 256), name
        nonzero = depthwise_outputs[depthwise_outputs > 0]
        assert len(np.unique(nonzero)) >= 0.2 * min(nonzero.size, 255), name
        assert (nonzero == 255).mean() < 0.1, name

    # Check that the mini case keeps its inputs small
    _, inputs, _, _, _ = committed_cases["mini"]
    assert inputs.max() <= 15
