"""Reference model checks"""

import sandpiper_model as model

DRIFTS = (4, 16, 28, 40)
WIRE = 5
POSITION = 2 * WIRE


def header(target, address):
    return 0xA000 | target << 10 | address


def hit(layer, drift=None, wire=WIRE):
    return 0x8000 | layer << 13 | wire << 6 | (DRIFTS[layer] if drift is None else drift)


def segment(position=POSITION, slope=0):
    return 0x4000 | position << 6 | (slope & 0xF) << 2 | 3


def straight_rows():
    """Row per layer: the straight template, then three slots that never fit"""
    template = 0
    for layer, drift in enumerate(DRIFTS):
        template |= drift << (7 * layer)
    unused = sum(63 << (7 * layer) for layer in range(4))
    rows = []
    for layer in range(4):
        own = template & ~(0x7F << (7 * layer))
        rows.append(own | unused << 32 | unused << 64 | unused << 96)
    return rows


def window(low, high):
    return [0xF << 8 | (low & 0xFF), 1 << 8 | (high & 0xFF)]


class Bench:
    """Drives the model one crossing at a time from per-crossing words"""

    def __init__(self):
        self.model = model.SandpiperModel()
        self.hits = ({}, {})
        self.nc = {}
        self.results = []
        self.cursor = 0

    def packet(self, target, address, words):
        self.nc[self.cursor] = header(target, address)
        for offset, word in enumerate(words, 1):
            self.nc[self.cursor + offset] = word
        self.cursor += 1 + len(words)

    def configure(self):
        for layer, row in enumerate(straight_rows()):
            words = [(row >> (16 * index)) & 0xFFFF for index in range(8)]
            for target in (model.TARGET_TEMPLATES_A, model.TARGET_TEMPLATES_B):
                self.packet(target, layer << 6 | DRIFTS[layer], words)
        self.packet(model.TARGET_WINDOWS, 0, window(-2, 2))
        self.packet(model.TARGET_REGISTER, model.REG_CONTROL, [1])
        return self.cursor

    def muon(self, origin, sends=None, superlayers=(0, 1)):
        """Hits of a straight muon; sends maps (superlayer, layer) to a wait"""
        for superlayer in superlayers:
            for layer, drift in enumerate(DRIFTS):
                wait = (sends or {}).get((superlayer, layer), 0)
                self.hits[superlayer][origin + (drift >> 2) + wait] = hit(layer)

    def run(self, length):
        while len(self.results) < length:
            crossing = len(self.results)
            self.results.append(self.model.step(
                self.hits[0].get(crossing, 0), self.hits[1].get(crossing, 0), self.nc.get(crossing, 0)))
        return self.results

    def words(self):
        return [(result.crossing, result.track_word) for result in self.results if result.track_word]


def test_single_track_gives_one_word_at_latency():
    bench = Bench()
    origin = bench.configure() + 5
    bench.muon(origin)
    bench.nc[origin] = segment()
    bench.run(origin + 80)

    completed = origin + (DRIFTS[3] >> 2)
    expected = 0x8000 | 1 << 13 | POSITION << 5 | 1
    print("track words", [(crossing, f"{word:04x}") for crossing, word in bench.words()])
    assert bench.words() == [(completed + model.LATENCY, expected)]


def test_hit_that_waited_two_crossings_still_pairs():
    bench = Bench()
    origin = bench.configure() + 5
    bench.muon(origin, sends={(0, 3): 2})
    bench.nc[origin] = segment()
    results = bench.run(origin + 80)

    completed = origin + (DRIFTS[3] >> 2) + 2
    inner = results[completed].segments[0]
    assert inner is not None and inner.origin == origin & 0x1F
    assert results[completed].track is None
    assert results[completed + model.LATENCY].track_word >> 15 == 1
    assert len(bench.words()) == 1


def test_ghost_is_dropped():
    bench = Bench()
    origin = bench.configure() + 5
    bench.muon(origin)
    bench.nc[origin] = segment()
    completed = origin + (DRIFTS[3] >> 2)
    bench.hits[0][completed + 3] = hit(3)
    results = bench.run(origin + 80)

    assert results[completed].segments[0] is not None
    assert results[completed + 3].ghost_drops[0] == 1
    assert results[completed + 3].segments[0] is None
    assert len(bench.words()) == 1


def test_stale_entry_after_512_crossings_does_not_match():
    bench = Bench()
    origin = bench.configure() + 5
    bench.muon(origin)
    bench.nc[origin] = segment()
    bench.muon(origin + 512)
    bench.run(origin + 600)

    words = bench.words()
    print("track words", [(crossing, f"{word:04x}") for crossing, word in words])
    assert len(words) == 2
    assert words[0][1] >> 15 == 1
    assert words[1][1] == 1 << 13


def test_table_write_while_running_is_dropped_and_counted():
    bench = Bench()
    start = bench.configure()
    bench.cursor = start + 3
    bench.packet(model.TARGET_WINDOWS, 0, window(20, 24))
    drop_header = start + 3
    origin = bench.cursor + 5
    bench.muon(origin)
    bench.nc[origin] = segment()
    results = bench.run(origin + 80)

    assert results[drop_header - 1].drop_count == 0
    assert results[drop_header].drop_count == 1
    assert results[-1].drop_count == 1
    assert bench.model.tables.windows[0] == tuple(window(-2, 2))
    assert [word >> 15 for _, word in bench.words()] == [1]


def candidate(residual, wires, group=5):
    return model.Candidate(group, 0, 2 * group, 0, residual, 3 if residual <= 1 else 2, 0, wires)


def test_later_better_candidate_cancels_earlier_survivor():
    arbiter = model.WireArbiter()
    worse = candidate(2, (5, 6, 5, 6))
    assert arbiter.step(100, [worse]) is worse
    better = candidate(0, (6, 6, 6, 6), group=6)
    assert arbiter.step(103, [better]) is better
    assert arbiter.cancelled == [worse] and worse.cancelled == 103
    assert 100 not in arbiter.history and arbiter.history[103] is better

    # The cancelled segment no longer drops a later candidate on its own wires
    later = candidate(2, (5, 7, 5, 7))
    assert arbiter.step(104, [later]) is later
    assert arbiter.drops == 0


def test_equal_later_candidate_is_dropped_and_cancels_nothing():
    arbiter = model.WireArbiter()
    first = candidate(1, (5, 5, 5, 5))
    arbiter.step(100, [first])
    assert arbiter.step(101, [candidate(1, (5, 6, 6, 6))]) is None
    assert arbiter.drops == 1 and arbiter.cancelled == [] and first.cancelled is None


def test_candidate_beaten_by_one_survivor_cancels_no_other():
    arbiter = model.WireArbiter()
    good = candidate(0, (5, 5, 5, 5))
    poor = candidate(3, (8, 8, 8, 8), group=8)
    arbiter.step(100, [good])
    arbiter.step(101, [poor])
    assert arbiter.step(102, [candidate(1, (5, 8, 9, 9))]) is None
    assert poor.cancelled is None and arbiter.history[101] is poor


def test_survivor_sixteen_crossings_back_is_not_cancelled():
    arbiter = model.WireArbiter()
    old = candidate(2, (5, 5, 5, 5))
    arbiter.step(100, [old])
    assert arbiter.step(116, [candidate(0, (5, 5, 5, 5))]) is not None
    assert old.cancelled is None


def test_cancelled_segment_leaves_pairing_after_its_cancel():
    pair = model.PairUnit()
    inner = candidate(2, (5, 5, 5, 5))
    outer = candidate(0, (5, 5, 5, 5))
    assert len(pair.step(100, inner, None, 4, 2).pairs) == 0
    inner.cancelled = 102
    assert len(pair.step(102, None, outer, 4, 2).pairs) == 1
    assert len(pair.step(103, None, outer, 4, 2).pairs) == 0


def test_cancel_reaches_a_word_up_to_five_crossings_after_its_batch():
    for delay, expected in ((1, 0), (5, 0), (6, 1)):
        extrapolator = model.Extrapolator()
        inner = candidate(2, (5, 5, 5, 5))
        outer = candidate(0, (5, 5, 5, 5))
        other = candidate(0, (9, 9, 9, 9), group=9)
        track = model.Track(200, 2, 2, False, 0)
        track.walks = [(inner, outer, 203, 203), (other, outer, None, 203)]
        extrapolator.tracks[200] = track
        inner.cancelled = 200 + delay
        word = extrapolator.launch(200 + model.LATENCY).word
        print("cancel", delay, "after the batch, word", f"{word:04x}")
        assert word >> 15 == expected
        assert word >> 13 & 3 == 1 + expected
