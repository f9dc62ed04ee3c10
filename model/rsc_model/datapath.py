from .mapper import CELLS, holds, signed18


def sample(spoke, cell):
    if spoke is None or cell >= 4 * spoke.words or cell >= CELLS:
        return None
    return spoke.cells[cell]


def value(spoke, cell):
    found = sample(spoke, cell)
    return 0 if found is None else found


def range_peak(spoke, mapped):
    peak = None
    for k in range(4):
        if mapped.range_mask >> k & 1:
            found = sample(spoke, mapped.c0 + k)
            if found is not None and (peak is None or found > peak):
                peak = found
    return peak


def window_peak(spokes, mapped):
    peak = None
    for spoke in spokes:
        if spoke is None or not holds(spoke.azimuth, mapped.theta, mapped.half_span):
            continue
        found = range_peak(spoke, mapped)
        if found is not None and (peak is None or found > peak):
            peak = found
    return peak


def inverse_d(a4, a3):
    d = (a3 - a4) % 1024
    if 1 <= d <= 511:
        return 65536 // d
    return 0


def interpolate(spoke4, spoke3, inv_d, mapped):
    dth = signed18(mapped.theta - spoke4.azimuth * 256)
    t = min(max((dth * inv_d) >> 16, 0), 256)
    uf = mapped.uf
    near_cell = mapped.cfl
    v00 = value(spoke4, near_cell)
    v01 = value(spoke4, near_cell + 1)
    v10 = value(spoke3, near_cell)
    v11 = value(spoke3, near_cell + 1)
    lower = (256 - uf) * v00 + uf * v01
    upper = (256 - uf) * v10 + uf * v11
    return ((256 - t) * lower + t * upper + 32768) >> 16


def record_word(x_half, y_half, amplitude):
    px = (x_half + 2047) >> 1
    py = (2047 - y_half) >> 1
    return (1 << 31) | (px << 19) | (py << 8) | amplitude
