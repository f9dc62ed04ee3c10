from collections import namedtuple

SPOKE_BEATS = 128
COUNT_LIMIT = 0xFFFF

Spoke = namedtuple("Spoke", "azimuth cells words")


class SpokeWriter:

    def __init__(self):
        self.reset()

    def reset(self):
        self.azimuth = None
        self.cells = None
        self.beats = 0
        self.spoke_errors = 0
        self.short_spokes = 0

    def _finish(self):
        spoke = Spoke(self.azimuth, bytes(self.cells), 2 * self.beats)
        self.azimuth = None
        self.cells = None
        self.beats = 0
        return spoke

    def beat(self, header, data):
        completed = []

        if header:
            if self.azimuth is not None:
                self.short_spokes = min(self.short_spokes + 1, COUNT_LIMIT)
                completed.append(self._finish())
            self.azimuth = data & 1023
            self.cells = bytearray(1024)
            self.beats = 0
            return completed

        if self.azimuth is None:
            self.spoke_errors = min(self.spoke_errors + 1, COUNT_LIMIT)
            return completed

        self.cells[8 * self.beats:8 * self.beats + 8] = data.to_bytes(8, "little")
        self.beats += 1
        if self.beats == SPOKE_BEATS:
            completed.append(self._finish())
        return completed
