import math

AZIMUTHS = 1024
DISC_LIMIT = 2048 * 2048
PIECE_SPOKES = 64
NEAR_CONSTANT = 10430

PASS_FIRST = 0
PASS_COMBINED = 1
PASS_SWEEP_OLD = 2
PASS_SWEEP_NEW = 3
PASS_LATE = 4

TABLE = [int(math.floor(16384 * math.sin(2 * math.pi * n / AZIMUTHS) + 0.5)) for n in range(257)]


def sine(phi):
    if phi < 0:
        return -TABLE[-phi]
    return TABLE[phi]


def cosine(phi):
    return TABLE[256 - abs(phi)]


# frames and coordinates

def frame_of(m):
    return ((m + 128) % AZIMUTHS) >> 8


def relative_angle(a, frame):
    return (a - 256 * frame + 512) % AZIMUTHS - 512


def frame_to_half(frame, i, j):
    minor = 2 * i + 1
    major = 2 * j + 1
    if frame == 0:
        return minor, major
    if frame == 1:
        return major, -minor
    if frame == 2:
        return -minor, -major
    return -major, minor


def half_to_pixel(x_half, y_half):
    return (x_half + 2047) >> 1, (2047 - y_half) >> 1


def pixel_to_half(px, py):
    return 2 * px - 2047, 2047 - 2 * py


def in_disc(x_half, y_half):
    return x_half * x_half + y_half * y_half < DISC_LIMIT


def clockwise_of(minor, major, phi):
    return minor * cosine(phi) - major * sine(phi) >= 0


def i_first(phi, j):
    s = sine(phi)
    c = cosine(phi)
    numerator = (2 * j + 1) * s - c
    return -((-numerator) // (2 * c))


def i_last_before(phi, j):
    return i_first(phi, j) - 1


def _row_limit(j):
    odd = math.isqrt(DISC_LIMIT - (2 * j + 1) ** 2 - 1)
    if odd % 2 == 0:
        odd -= 1
    return (odd - 1) // 2


ROW_LIMIT = [_row_limit(j) for j in range(1024)]


# wedge walk

def wedge_pieces(a_start, a_end):
    width = (a_end - a_start) % AZIMUTHS
    pieces = []
    offset = 0
    while offset < width:
        step = min(PIECE_SPOKES, width - offset)
        pieces.append(((a_start + offset) % AZIMUTHS, (a_start + offset + step) % AZIMUTHS))
        offset += step
    return pieces


def piece_frame(p, q):
    return frame_of(p + ((q - p) % AZIMUTHS) // 2)


def piece_rows(p, q):
    frame = piece_frame(p, q)
    phi_p = relative_angle(p, frame)
    phi_q = relative_angle(q, frame)
    rows = []
    for j in range(1024):
        limit = ROW_LIMIT[j]
        low = max(i_first(phi_p, j), -limit - 1)
        high = min(i_first(phi_q, j) - 1, limit)
        if low <= high:
            rows.append((j, low, high))
    return frame, rows


def piece_walk(p, q):
    frame, rows = piece_rows(p, q)
    pixels = []
    for j, low, high in rows:
        for i in range(low, high + 1):
            x_half, y_half = frame_to_half(frame, i, j)
            pixels.append((x_half, y_half, j))
    return pixels


def wedge_walk(a_start, a_end):
    pixels = []
    for p, q in wedge_pieces(a_start, a_end):
        pixels.extend(piece_walk(p, q))
    return pixels


def release_row(d7):
    if d7 > 4:
        return 0
    if d7 == 0:
        return None
    j = 0
    while (2 * j + 1) * d7 < 240:
        j += 1
    return j


# near zone and hold slots

def is_near(x_half, y_half):
    u = abs(x_half)
    v = abs(y_half)
    return 256 * (u * u + v * v) < NEAR_CONSTANT * (u + v)


NEAR_ROWS = max(j for j in range(64) for i in range(-64, 64) if is_near(2 * i + 1, 2 * j + 1)) + 1


def hold_slot(x_half, y_half):
    if y_half > 0:
        xs, ys = x_half, y_half
    else:
        xs, ys = -x_half, -y_half
    column = (xs + 49) >> 1
    row = (ys - 1) >> 1
    return row * 50 + column


def hold_word(slot):
    return slot >> 2, slot & 3


# near-zone pass

def ray_columns(phi, j):
    s = sine(phi)
    c = cosine(phi)
    first = i_first(phi, j)
    g = (2 * first + 1) * c - (2 * j + 1) * s
    low = first - 1
    high = first
    if 8 * g >= 15 * c:
        low = first - 2
    if 8 * g <= c:
        high = first + 1
    return low, high


def sweep_candidates(frame, phi_low, phi_high):
    pixels = []
    for j in range(NEAR_ROWS):
        low = ray_columns(phi_low, j)[0]
        high = ray_columns(phi_high, j)[1]
        for i in range(low, high + 1):
            x_half, y_half = frame_to_half(frame, i, j)
            if is_near(x_half, y_half):
                pixels.append((x_half, y_half))
    return pixels


def ray_candidates(a):
    frame = frame_of(a)
    phi = relative_angle(a, frame)
    return sweep_candidates(frame, phi, phi)


def pair_candidates(lead, a):
    frame = frame_of(a)
    phi_lead = relative_angle(lead, frame)
    phi_new = relative_angle(a, frame)
    return sweep_candidates(frame, min(phi_lead, phi_new), max(phi_lead, phi_new))


def pass_step(a, lead):
    if lead is None:
        return None
    return (a - lead) % AZIMUTHS


def pass_sweeps(a, lead):
    step = pass_step(a, lead)
    if step is None:
        return [(PASS_FIRST, ray_candidates(a))]
    if 1 <= step <= 8:
        return [(PASS_COMBINED, pair_candidates(lead, a))]
    if 9 <= step <= 511:
        return [(PASS_SWEEP_OLD, ray_candidates(lead)), (PASS_SWEEP_NEW, ray_candidates(a))]
    return [(PASS_LATE, ray_candidates(a))]
