"""Short checks of the reference model."""

import pathlib
import re

import gsw_model
from gsw_model import Tile


def worst_head_latency(tile):
    return max(latency for _, latency in tile.head_latency)


def test_sizes_match_package():
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "gsw_pkg.sv"
    text = package.read_text()
    for name in ("QUEUE_DEPTH", "ESCAPE_SLOTS", "PACKET_FLITS", "READY_QUIET_CYCLES"):
        match = re.search(rf"localparam int {name} = (\d+);", text)
        assert match, name
        if hasattr(gsw_model, name):
            assert getattr(gsw_model, name) == int(match.group(1)), name


def test_latency_without_contention():
    tile = Tile(pattern="single", script=gsw_model.single_script()).run(40)
    assert len(tile.head_latency) == 1
    assert worst_head_latency(tile) == 8
    assert not tile.errors


def test_latency_four_heads_on_one_table():
    tile = Tile(pattern="aligned", script=gsw_model.aligned_script()).run(40)
    latencies = sorted(latency for _, latency in tile.head_latency)
    assert latencies == [8, 9, 10, 11]
    assert not tile.errors


def test_no_credit_overflow_uniform():
    for sink_delay in (0, 7):
        tile = Tile(pattern="uniform", seed=3, sink_delay=sink_delay).run(3000)
        assert tile.errors["credit_overflow"] == 0
        assert tile.errors["counter_above_room"] == 0
        assert tile.errors["counter_negative"] == 0
        assert tile.errors["input_overflow"] == 0
        assert not any(tile.errors.values()), dict(tile.errors)


def test_counter_check_catches_wrong_reload():
    reload = (10, 10, gsw_model.SHARED_SLOTS + 5)
    tile = Tile(pattern="uniform", seed=3, sink_delay=20, counter_reload=reload).run(3000)
    assert tile.errors["counter_above_room"] > 0


def test_permutation_full_rate():
    for shift in (1, 3):
        tile = Tile(pattern="permutation", seed=1, shift=shift).run(4000, warmup=1000)
        assert tile.throughput() > 0.99
        assert not any(tile.errors.values())


def test_uniform_above_requirement():
    tile = Tile(pattern="uniform", seed=1).run(5000, warmup=1000)
    assert tile.throughput() >= 0.75
