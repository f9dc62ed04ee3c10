from collections import namedtuple

from . import geometry
from .datapath import interpolate, inverse_d, range_peak, record_word, window_peak
from .mapper import DEFAULT_ITERATIONS, holds, map_pixel
from .writer import SpokeWriter

DEFAULT_SCALE = 256
SCALE_MIN = 64
SCALE_MAX = 640
WINDOW = 8
WALK = 5
RESET_MARK = 0x7FFFFFFF

Issue = namedtuple("Issue", "segment spoke mode x_half y_half is_pass near released last record")


class ModelError(Exception):
    pass


class ScanConverter:

    def __init__(self, iterations=DEFAULT_ITERATIONS, keep_trace=True):
        self.iterations = iterations
        self.keep_trace = keep_trace
        self.writer = SpokeWriter()
        self.segments = [[]]
        self.record_spokes = [[]]
        self.trace = []
        self.pass_issued = 0
        self.walk_issued = 0
        self._reset_state()

    def _reset_state(self):
        self.spokes = []
        self.lead = None
        self.wedge_end = None
        self.scale = DEFAULT_SCALE
        self.pending_scale = None
        self.threshold = 0
        self.pending_threshold = None
        self.hold = [None] * 1250
        self.near_maps = {}

    @property
    def spoke_errors(self):
        return self.writer.spoke_errors

    @property
    def short_spokes(self):
        return self.writer.short_spokes

    @property
    def records(self):
        return [word for segment in self.segments for word in segment]

    # stream input

    def beat(self, header, data):
        for spoke in self.writer.beat(header, data):
            self._complete(spoke)

    def set_scale(self, scale):
        if not SCALE_MIN <= scale <= SCALE_MAX:
            return False
        self.pending_scale = scale
        return True

    def set_threshold(self, threshold):
        self.pending_threshold = threshold & 255

    def core_reset(self):
        self.writer.reset()
        self._reset_state()
        self.segments.append([])
        self.record_spokes.append([])

    # spoke sequencing

    def _complete(self, spoke):
        k = len(self.spokes)
        self.spokes.append(spoke)

        # both pending values become active together, and only a new scale restarts the near zone
        if self.pending_scale is not None:
            self.scale = self.pending_scale
            self.pending_scale = None
            self.lead = None
            self.near_maps = {}
        if self.pending_threshold is not None:
            self.threshold = self.pending_threshold
            self.pending_threshold = None

        self._near_pass(k)
        self._wedge_walk(k)

    def _issue(self, k, mode, x_half, y_half, is_pass, near, released, last, record):
        if is_pass:
            self.pass_issued += 1
        else:
            self.walk_issued += 1
        if record is not None:
            if record & 255 < self.threshold:
                record &= ~255
            self.segments[-1].append(record)
            self.record_spokes[-1].append(k)
        if self.keep_trace:
            self.trace.append(Issue(len(self.segments) - 1, k, mode, x_half, y_half, is_pass, near, released, last, record))

    def _near_map(self, x_half, y_half):
        mapped = self.near_maps.get((x_half, y_half))
        if mapped is None:
            mapped = map_pixel(x_half, y_half, self.scale, self.iterations)
            self.near_maps[(x_half, y_half)] = mapped
        return mapped

    # near-zone pass

    def _near_pass(self, k):
        spoke = self.spokes[k]
        a = spoke.azimuth
        lead = self.lead
        sweeps = geometry.pass_sweeps(a, lead)

        for mode, candidates in sweeps:
            for n, (x_half, y_half) in enumerate(candidates):
                record = self._pass_pixel(spoke, mode, lead, x_half, y_half)
                self._issue(k, mode, x_half, y_half, 1, 1, 0, n == len(candidates) - 1, record)

        if sweeps[0][0] != geometry.PASS_LATE:
            self.lead = a

    def _pass_pixel(self, spoke, mode, lead, x_half, y_half):
        mapped = self._near_map(x_half, y_half)
        if not mapped.has_sample:
            return None

        holds_new = holds(spoke.azimuth, mapped.theta, mapped.half_span)
        holds_lead = lead is not None and holds(lead, mapped.theta, mapped.half_span)
        slot = geometry.hold_slot(x_half, y_half)
        found = range_peak(spoke, mapped)
        peak = 0 if found is None else found

        if mode == geometry.PASS_FIRST:
            if holds_new:
                self.hold[slot] = peak
        elif mode == geometry.PASS_COMBINED:
            if holds_new and holds_lead:
                self._merge(slot, peak)
            elif holds_lead:
                return self._emit(slot, x_half, y_half)
            elif holds_new:
                self.hold[slot] = peak
        elif mode == geometry.PASS_SWEEP_OLD:
            if holds_new and holds_lead:
                self._merge(slot, peak)
            elif holds_lead:
                return self._emit(slot, x_half, y_half)
        elif mode == geometry.PASS_SWEEP_NEW:
            if holds_new and not holds_lead:
                self.hold[slot] = peak
        elif holds_new and holds_lead:
            self._merge(slot, peak)
        return None

    def _merge(self, slot, peak):
        if self.hold[slot] is None:
            raise ModelError("merge into an unopened hold slot %d" % slot)
        self.hold[slot] = max(self.hold[slot], peak)

    def _emit(self, slot, x_half, y_half):
        stored = self.hold[slot]
        if stored is None:
            raise ModelError("emit of an unopened hold slot %d" % slot)
        self.hold[slot] = None
        return record_word(x_half, y_half, stored)

    # wedge walk

    def _wedge_walk(self, k):
        if k < 3:
            return
        b = self.spokes[k - 3].azimuth
        if self.wedge_end is None:
            self.wedge_end = b
            return
        width = (b - self.wedge_end) % geometry.AZIMUTHS
        if not 1 <= width <= 511:
            return
        a = self.wedge_end
        self.wedge_end = b

        spoke4 = self.spokes[k - 4]
        spoke3 = self.spokes[k - 3]
        inv_d = inverse_d(spoke4.azimuth, spoke3.azimuth)
        spoke7 = self.spokes[k - 7] if k >= 7 else None
        window = [self.spokes[n] for n in range(max(k - 7, 0), k + 1)]
        held_off = [spoke for spoke in window if spoke is not spoke7]
        pieces = geometry.wedge_pieces(a, b)
        release_row = self._release_row(pieces, spoke4, spoke7)

        walk = []
        for p, q in pieces:
            walk.extend(geometry.piece_walk(p, q))

        for n, (x_half, y_half, j) in enumerate(walk):
            released = release_row is not None and j >= release_row
            near = geometry.is_near(x_half, y_half)
            if near:
                mapped = self._near_map(x_half, y_half)
            else:
                mapped = map_pixel(x_half, y_half, self.scale, self.iterations)

            if not near:
                peak = window_peak(held_off if released else window, mapped)
                if peak is None:
                    peak = interpolate(spoke4, spoke3, inv_d, mapped)
                amplitude = peak
            elif not mapped.has_sample:
                amplitude = interpolate(spoke4, spoke3, inv_d, mapped)
            elif holds(a, mapped.theta, mapped.half_span) or holds(b, mapped.theta, mapped.half_span):
                amplitude = None
            else:
                amplitude = interpolate(spoke4, spoke3, inv_d, mapped)

            record = None if amplitude is None else record_word(x_half, y_half, amplitude)
            self._issue(k, WALK, x_half, y_half, 0, int(near), int(released), n == len(walk) - 1, record)

    @staticmethod
    def _release_row(pieces, spoke4, spoke7):
        if spoke7 is None:
            return 0
        if len(pieces) > 1:
            return None
        return geometry.release_row((spoke4.azimuth - spoke7.azimuth) % geometry.AZIMUTHS)
