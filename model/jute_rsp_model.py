"""Bit-exact reference model of jute_rsp: clutter stream, map, detection list, tracks and records."""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFF_FFFF
ENTRIES = 512
BINS = 64
ANTENNAS = 8
SLOTS = 8
LIST_LENGTH = 16
MAX_PREDICTIONS = 8


def wrap32(value):
    return ((value + (1 << 31)) & MASK32) - (1 << 31)


def rhu(value):
    return (value + (1 << 15)) >> 16


def sat16(value):
    return max(-(1 << 15), min((1 << 15) - 1, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def gain(numerator, denominator):
    """N/S in Q.16 with round-half-up, both taken as unsigned 32-bit words, capped at 1.0."""
    n = numerator & MASK32
    s = denominator & MASK32
    if s == 0:
        return 0
    return min((2 * n * 65536 + s) // (2 * s), 65536)


def coefficient_parts(words):
    """Split the 64 coefficient words into signed I and Q arrays indexed [beam][antenna]."""
    real = np.zeros((32, ANTENNAS), dtype=np.int64)
    imaginary = np.zeros((32, ANTENNAS), dtype=np.int64)
    for word_index, word in enumerate(words):
        group, antenna = divmod(word_index, ANTENNAS)
        for slice_index in range(4):
            half = (word >> (16 * slice_index)) & 0xFFFF
            beam = 4 * group + slice_index
            real[beam, antenna] = np.int8(np.uint8(half & 0xFF))
            imaginary[beam, antenna] = np.int8(np.uint8(half >> 8))
    return real, imaginary


@dataclass
class FrameConfig:
    snapshots: int
    beams32: int
    clutter_shift: int
    scale: int
    gate: int
    r: int
    q: int
    p0: int
    max_misses: int

    @classmethod
    def from_registers(cls, registers):
        return cls(
            snapshots=min(64, max(8, registers["SNAPSHOTS"])),
            beams32=registers["BEAMS32"] & 1,
            clutter_shift=registers["CLUTTER_SHIFT"] & 0xF,
            scale=registers["SCALE"] & 0xFF,
            gate=registers["TRK_GATE"] & 0xFFFF,
            r=wrap32(registers["TRK_R"]),
            q=wrap32(registers["TRK_Q"]),
            p0=wrap32(registers["TRK_P0"]),
            max_misses=registers["TRK_MISS"] & 0xF,
        )

    @property
    def beams(self):
        return 32 if self.beams32 else 16


@dataclass
class Frame:
    number: int
    config: FrameConfig
    skip: bool = False
    cut: bool = False
    bad: bool = False
    complete: bool = False
    snapshot: int = 0
    position: int = 0
    bin_i: list = field(default_factory=lambda: [0] * ANTENNAS)
    bin_q: list = field(default_factory=lambda: [0] * ANTENNAS)


class Track:
    __slots__ = ("valid", "misses", "x", "v", "p00", "p01", "p11")

    def __init__(self):
        self.valid = False
        self.misses = 0
        self.x = [0, 0]
        self.v = [0, 0]
        self.p00 = [0, 0]
        self.p01 = [0, 0]
        self.p11 = [0, 0]


@dataclass
class Detection:
    range_bin: int
    beam: int
    power: int


@dataclass
class Scenario:
    """Events that the generator knows from the scenario it builds.

    Sample indices refer to the receiver stream. ``map_busy`` and ``skipped`` name frames by the index of their
    ``rx_sof`` sample: a frame that arrives while the previous search still reads the map, and a frame whose search
    would start while the previous searched frame's records are still pending. ``in_reset`` names samples that the
    input flops take while the core is still held in reset after ``rst_n`` rises, which leave no trace at all.
    ``in_flight`` names samples that a core reset meets on their way to ``cr_``, after they were imaged. ``cut``
    names frames whose search a core reset cuts short, after the last sample and before the next one.
    """

    reset_before: set = field(default_factory=set)
    in_reset: set = field(default_factory=set)
    in_flight: set = field(default_factory=set)
    enable_off_from: int = None
    map_busy: set = field(default_factory=set)
    skipped: set = field(default_factory=set)
    cut: set = field(default_factory=set)


class JuteRsp:
    """The block from its pins. ``registers`` holds the fields named in the interface (SNAPSHOTS, TRK_R, ...)."""

    def __init__(self, coefficients, registers, lanes=4):
        self.coefficient_i, self.coefficient_q = coefficient_parts(coefficients)
        self.registers = dict(registers)
        self.interval = 32 // lanes
        self.background = [[0] * ENTRIES, [0] * ENTRIES]
        self.map = np.zeros((BINS, 32), dtype=np.int64)
        self.tracks = [Track() for _ in range(SLOTS)]
        self.clutter_words = []
        self.records = []
        self.events = []
        self.searches = []
        self.stats = dict.fromkeys(
            (
                "early_markers",
                "early_markers_visible",
                "entry_wraps",
                "cfar_tie_rejects",
                "list_ties",
                "list_rejects",
                "list_fall_offs",
                "assoc_ties",
                "sat16",
                "gain_capped",
                "misses_dropped",
                "divisor_zero",
                "track_gaps",
            ),
            0,
        )
        self.clutter_shift = self.registers["CLUTTER_SHIFT"] & 0xF
        # A list position whose taken flag is never set, to see which positions a scene exposes
        self.lost_position = None
        self.core_reset()

    # core reset

    def core_reset(self):
        self.stream_active = False
        self.seeding = True
        self.entry = None
        self.frame = None
        self.frame_count = 0
        self.predictions = 0
        self.detections = []
        for track in self.tracks:
            track.valid = False
        self.seeding_end = None

    # receiver stream

    def run(self, samples, scenario=None):
        """Feed receiver samples, each (cycles since the previous sample, rx_sof, rx_sos, rx_i, rx_q)."""
        scenario = scenario or Scenario()
        for index, (gap, sof, sos, sample_i, sample_q) in enumerate(samples):
            if index in scenario.reset_before:
                self.core_reset()
                self.events.append(("core_reset", index))
            if index in scenario.in_reset:
                continue
            enable = self.registers["ENABLE"] and (
                scenario.enable_off_from is None or index < scenario.enable_off_from
            )
            self.sample(index, gap, sof, sos, sample_i, sample_q, enable, scenario)
        return self

    def sample(self, index, gap, sof, sos, sample_i, sample_q, enable, scenario):
        assert fits_signed(sample_i, 12) and fits_signed(sample_q, 12)
        if sof:
            if not enable:
                self._end_unfinished_frame(index)
                self.stream_active = False
                return
            self._accept(index, index in scenario.map_busy, index in scenario.skipped, index in scenario.cut)
        if not self.stream_active:
            return

        marker = sof or sos
        if marker:
            entry = 0
        else:
            entry = (self.entry + 1) % ENTRIES
        clutter_i, clutter_q = self._clutter(index, entry, marker, sample_i, sample_q)
        self.entry = entry
        if index not in scenario.in_flight:
            self.clutter_words.append(
                (sof << 27) | (sos << 26) | ((clutter_q & 0x1FFF) << 13) | (clutter_i & 0x1FFF)
            )

        if sof:
            self._image(self.frame, clutter_i, clutter_q, index)
        else:
            self._frame_input(index, gap, sos, clutter_i, clutter_q)

    # clutter removal

    def _clutter(self, index, entry, marker, sample_i, sample_q):
        # The RTL uses its entry-0 register for marker samples and the prefetched entry otherwise. Both always hold
        # the RAM's value, so we only count the early markers where a wrong choice would show.
        if marker and self.entry is not None and self.entry != ENTRIES - 1:
            self.stats["early_markers"] += 1
            prefetched = (self.entry + 1) % ENTRIES
            if not self.seeding and (
                self.background[0][prefetched] >> 4 != self.background[0][0] >> 4
                or self.background[1][prefetched] >> 4 != self.background[1][0] >> 4
            ):
                self.stats["early_markers_visible"] += 1
        if entry == 0 and not marker:
            self.stats["entry_wraps"] += 1

        shift = self.clutter_shift
        outputs = []
        for part, sample in ((0, sample_i), (1, sample_q)):
            background = self.background[part][entry]
            if self.seeding:
                output = 0
                updated = sample << 4
            else:
                output = sample - (background >> 4)
                updated = background + (((sample << 4) - background) >> shift)
            assert fits_signed(output, 13)
            assert fits_signed(updated, 16)
            self.background[part][entry] = updated
            outputs.append(output)

        if self.seeding and entry == ENTRIES - 1:
            self.seeding = False
            self.seeding_end = index
            self.events.append(("seeding_done", index))
        return outputs

    # frame sequencing

    def _accept(self, index, map_busy, skipped, cut=False):
        self._end_unfinished_frame(index)
        config = FrameConfig.from_registers(self.registers)
        self.frame = Frame(self.frame_count, config, skip=skipped, cut=cut)
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.predictions = min(self.predictions + 1, 15)
        self.clutter_shift = config.clutter_shift
        self.stream_active = True
        self.events.append(("accept", index, self.frame.number))
        if map_busy:
            self._frame_error(index, "map still read by the search")

    def _end_unfinished_frame(self, index):
        frame = self.frame
        if frame is not None and not frame.complete and not frame.bad:
            self._frame_error(index, "rx_sof before the last snapshot")

    def _frame_error(self, index, reason):
        if self.frame is not None and not self.frame.complete:
            self.frame.bad = True
        self.events.append(("frame_err", index, reason))

    def _frame_input(self, index, gap, sos, clutter_i, clutter_q):
        frame = self.frame
        if frame is None:
            return
        if frame.complete:
            self._frame_error(index, "sample after the last snapshot")
            return
        if frame.bad:
            return
        if gap < self.interval:
            self._frame_error(index, "samples too close")
            return
        if frame.position == ENTRIES:
            if not sos:
                self._frame_error(index, "no rx_sos after 512 samples")
                return
            frame.snapshot += 1
            frame.position = 0
        elif sos:
            self._frame_error(index, "early rx_sos")
            return
        self._image(frame, clutter_i, clutter_q, index)

    def _image(self, frame, clutter_i, clutter_q, index):
        if frame.bad:
            return
        antenna = frame.position % ANTENNAS
        frame.bin_i[antenna] = clutter_i
        frame.bin_q[antenna] = clutter_q
        frame.position += 1
        if antenna == ANTENNAS - 1:
            self._beamform(frame, (frame.position - 1) // ANTENNAS)
        if frame.position == ENTRIES and frame.snapshot == frame.config.snapshots - 1:
            frame.complete = True
            self._frame_complete(frame, index)

    # beamformer, power and map

    def _beamform(self, frame, range_bin):
        beams = frame.config.beams
        sample_i = np.array(frame.bin_i, dtype=np.int64)
        sample_q = np.array(frame.bin_q, dtype=np.int64)
        coefficient_i = self.coefficient_i[:beams]
        coefficient_q = self.coefficient_q[:beams]
        sum_i = coefficient_i @ sample_i - coefficient_q @ sample_q
        sum_q = coefficient_i @ sample_q + coefficient_q @ sample_i
        assert np.all(sum_i >= -(1 << 24)) and np.all(sum_i < (1 << 24))
        assert np.all(sum_q >= -(1 << 24)) and np.all(sum_q < (1 << 24))

        truncated_i = sum_i >> 12
        truncated_q = sum_q >> 12
        power = truncated_i * truncated_i + truncated_q * truncated_q
        assert np.all(power <= (1 << 25))

        if frame.snapshot == 0:
            self.map[range_bin, :beams] = power
        else:
            total = self.map[range_bin, :beams] + power
            assert np.all(total <= MASK32)
            self.map[range_bin, :beams] = total & MASK32

    # gap work

    def _frame_complete(self, frame, index):
        if frame.skip:
            self.events.append(("overrun", index, frame.number))
            self.searches.append({"frame": frame.number, "complete_index": index, "skipped": True, "cut": False})
            return

        # The maxima are those the whole search would offer. The reset leaves no list, tracks or records behind.
        if frame.cut:
            _, offered = self._search(frame.config)
            self.searches.append(
                {"frame": frame.number, "complete_index": index, "skipped": False, "cut": True, "offered": offered}
            )
            self.core_reset()
            self.events.append(("core_reset", index))
            return
        predictions = self.predictions
        self.predictions = 0
        config = frame.config

        self.detections, offered = self._search(config)
        if len(offered) > LIST_LENGTH:
            self.events.append(("detections_dropped", index, frame.number))
        power_map = self.map.copy()
        info = self._tracker(config, predictions)
        self._records(frame, predictions)
        info.update(
            frame=frame.number,
            complete_index=index,
            skipped=False,
            cut=False,
            detections=len(self.detections),
            predictions=predictions,
            offered=offered,
            map=power_map,
            stats=dict(self.stats),
        )
        self.searches.append(info)
        self.events.append(("frame_done", index, frame.number))

    def _search(self, config):
        """The detection list and every local maximum offered to it, as (range, beam) in search order."""
        beams = config.beams
        scale = config.scale
        cells = self.map.tolist()
        detections = []
        offered = []
        for a in range(1, beams - 1):
            for r in range(5, BINS - 5):
                power = cells[r][a]
                window = sum(cells[row][column] for row in range(r - 5, r + 6) for column in range(a - 1, a + 2))
                guard = sum(cells[row][column] for row in range(r - 1, r + 2) for column in range(a - 1, a + 2))
                training = window - guard
                passed = 384 * power > scale * training + 192
                assert passed == (power > (scale * training + 192) // 384)
                if not passed:
                    continue

                neighbours = [(da, dr) for da in (-1, 0, 1) for dr in (-1, 0, 1) if (da, dr) != (0, 0)]
                earlier = [cells[r + dr][a + da] for da, dr in neighbours if (da, dr) < (0, 0)]
                later = [cells[r + dr][a + da] for da, dr in neighbours if (da, dr) > (0, 0)]
                if not all(power >= other for other in later):
                    continue
                if not all(power > other for other in earlier):
                    if all(power >= other for other in earlier):
                        self.stats["cfar_tie_rejects"] += 1
                    continue
                offered.append((r, a))
                self._insert(detections, Detection(r, a, power))
        return detections, offered

    def _insert(self, detections, detection):
        if len(detections) == LIST_LENGTH and detection.power <= detections[-1].power:
            self.stats["list_rejects"] += 1
            return
        if any(entry.power == detection.power for entry in detections):
            self.stats["list_ties"] += 1
        position = sum(1 for entry in detections if entry.power >= detection.power)
        detections.insert(position, detection)
        if len(detections) > LIST_LENGTH:
            detections.pop()
            self.stats["list_fall_offs"] += 1

    def _tracker(self, config, predictions):
        tracks = self.tracks
        detections = self.detections
        dropped = predictions > MAX_PREDICTIONS
        live_at_start = sum(track.valid for track in tracks)

        # prediction
        if dropped:
            for track in tracks:
                track.valid = False
        else:
            for track in tracks:
                if not track.valid:
                    continue
                for _ in range(predictions):
                    for axis in (0, 1):
                        x, v = track.x[axis], track.v[axis]
                        p00, p01, p11 = track.p00[axis], track.p01[axis], track.p11[axis]
                        track.x[axis] = wrap32(x + v)
                        track.p00[axis] = wrap32(p00 + 2 * p01 + p11)
                        track.p01[axis] = wrap32(p01 + p11)
                        track.p11[axis] = wrap32(p11 + config.q)
        live_before = sum(track.valid for track in tracks)

        # association
        taken = [False] * len(detections)
        pairs = {}
        for slot, track in enumerate(tracks):
            if not track.valid:
                continue
            candidates = []
            for position, detection in enumerate(detections):
                if taken[position]:
                    continue
                range_offset = (detection.range_bin << 4) - (track.x[0] >> 12)
                beam_offset = (detection.beam << 4) - (track.x[1] >> 12)
                if not fits_signed(range_offset, 16) or not fits_signed(beam_offset, 16):
                    self.stats["sat16"] += 1
                range_offset = sat16(range_offset)
                beam_offset = sat16(beam_offset)
                distance = range_offset * range_offset + beam_offset * beam_offset
                if distance < config.gate:
                    candidates.append((distance, position))
            if candidates:
                distance, best = min(candidates)
                if sum(1 for candidate in candidates if candidate[0] == distance) > 1:
                    self.stats["assoc_ties"] += 1
                taken[best] = best != self.lost_position
                pairs[slot] = best

        # update
        for slot, position in pairs.items():
            track = tracks[slot]
            detection = detections[position]
            for axis, measurement in ((0, detection.range_bin << 16), (1, detection.beam << 16)):
                x, v = track.x[axis], track.v[axis]
                p00, p01, p11 = track.p00[axis], track.p01[axis], track.p11[axis]
                innovation_variance = wrap32(p00 + config.r)
                if innovation_variance == 0:
                    self.stats["divisor_zero"] += 1
                gain0 = gain(p00, innovation_variance)
                gain1 = gain(p01, innovation_variance)
                if 65536 in (gain0, gain1):
                    self.stats["gain_capped"] += 1
                residual = wrap32(measurement - x)
                track.x[axis] = wrap32(x + rhu(gain0 * residual))
                track.v[axis] = wrap32(v + rhu(gain1 * residual))
                track.p00[axis] = wrap32(p00 - rhu(gain0 * p00))
                track.p01[axis] = wrap32(p01 - rhu(gain0 * p01))
                track.p11[axis] = wrap32(p11 - rhu(gain1 * p01))
            track.misses = 0

        # misses
        for slot, track in enumerate(tracks):
            if track.valid and slot not in pairs:
                track.misses = min(track.misses + 1, 15)
                if track.misses > config.max_misses:
                    track.valid = False
                    self.stats["misses_dropped"] += 1

        # new tracks
        started = 0
        for position, detection in enumerate(detections):
            if taken[position]:
                continue
            free = next((slot for slot, track in enumerate(tracks) if not track.valid), None)
            if free is None:
                break
            track = tracks[free]
            track.valid = True
            track.misses = 0
            for axis, measurement in ((0, detection.range_bin << 16), (1, detection.beam << 16)):
                track.x[axis] = measurement
                track.v[axis] = 0
                track.p00[axis] = config.r
                track.p01[axis] = 0
                track.p11[axis] = config.p0
            started += 1

        return {
            "dropped": dropped,
            "live_at_start": live_at_start,
            "live_before": live_before,
            "updated": len(pairs),
            "started": started,
            "live_after": sum(track.valid for track in tracks),
        }

    # records

    def _records(self, frame, predictions):
        live = [(slot, track) for slot, track in enumerate(self.tracks) if track.valid]
        if live and live[-1][0] >= len(live):
            self.stats["track_gaps"] += 1
        dropped = predictions > MAX_PREDICTIONS
        predicted = 15 if dropped else predictions
        header = (
            (1 << 60)
            | (frame.number << 44)
            | (len(self.detections) << 39)
            | (len(live) << 35)
            | (predicted << 31)
            | (int(dropped) << 30)
        )
        self.records.append(header)
        for position, detection in enumerate(self.detections):
            self.records.append(
                (2 << 60) | (position << 56) | (detection.range_bin << 50) | (detection.beam << 45) | detection.power
            )
        for slot, track in live:
            self.records.append(
                (3 << 60)
                | (slot << 57)
                | (track.misses << 53)
                | ((((track.x[0] & MASK32) >> 10) & 0xFFFF) << 32)
                | ((((track.x[1] & MASK32) >> 10) & 0xFFFF) << 16)
                | ((((track.v[0] & MASK32) >> 12) & 0xFF) << 8)
                | (((track.v[1] & MASK32) >> 12) & 0xFF)
            )


def map_words(power_map):
    """The 2048 map words in bank order: bank k word n holds bin n/8, beam 4*(n mod 8) + k."""
    words = []
    for bank in range(4):
        for word in range(ENTRIES):
            range_bin, group = divmod(word, 8)
            words.append(int(power_map[range_bin, 4 * group + bank]))
    return words
