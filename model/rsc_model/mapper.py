import math
from collections import namedtuple

DEFAULT_ITERATIONS = 18
TURN = 1 << 18
QUARTER = 1 << 16
SCALE_GAIN = 39797
SPAN_GAIN = 2147
CELLS = 1024
RADIUS_BITS = 22


def _round(value):
    return int(math.floor(value + 0.5))


ARCTANGENT = [_round(math.atan(2.0 ** -i) * (512 / math.pi) * 256) for i in range(18)]
RHO = [_round(512 * (math.cos(p) + math.sin(p))) for p in ((n + 0.5) * (math.pi / 2) / 256 for n in range(128))]
RECIPROCAL = [_round(2 ** 27 / (2 ** 17 + n * 2 ** 10 + 2 ** 9)) for n in range(128)]

Mapped = namedtuple("Mapped", "theta radius rc hc half_span first last cfl c0 has_sample range_mask uf")


def cordic(u, v, iterations=DEFAULT_ITERATIONS):
    x = v << 8
    y = u << 8
    z = 0
    for i in range(iterations):
        x_old = x
        if y >= 0:
            x += y >> i
            y -= x_old >> i
            z += ARCTANGENT[i]
        else:
            x -= y >> i
            y += x_old >> i
            z -= ARCTANGENT[i]
    return x, z


def cordic_steps(u, v, iterations=DEFAULT_ITERATIONS):
    x = v << 8
    y = u << 8
    z = 0
    steps = []
    for i in range(iterations):
        x_old = x
        if y >= 0:
            x, y, z = x + (y >> i), y - (x_old >> i), z + ARCTANGENT[i]
        else:
            x, y, z = x - (y >> i), y + (x_old >> i), z - ARCTANGENT[i]
        steps.append((x, y, z))
    return steps


def azimuth(x_half, y_half, theta0):
    if x_half > 0 and y_half > 0:
        return theta0
    if x_half > 0:
        return (2 * QUARTER - theta0) % TURN
    if y_half < 0:
        return (2 * QUARTER + theta0) % TURN
    return (TURN - theta0) % TURN


def rho_index(theta0):
    t = theta0 if theta0 <= QUARTER // 2 else QUARTER - theta0
    return min(t >> 8, 127)


def leading_zeros(value):
    return RADIUS_BITS - value.bit_length()


def half_span(rho, radius):
    zeros = leading_zeros(radius)
    mantissa = (radius << zeros) % (1 << RADIUS_BITS)
    index = (mantissa >> 14) & 127
    return (rho * RECIPROCAL[index] * SPAN_GAIN) >> (27 - zeros)


def range_window(rc, hc):
    low = rc - hc
    high = rc + hc
    first = 0 if low <= 0 else (low + 255) >> 8
    last = high >> 8
    cfl = rc >> 8
    c0 = min(first, cfl)
    mask = 0
    for k in range(4):
        if first <= c0 + k <= last:
            mask |= 1 << k
    has_sample = first <= last and first <= CELLS - 1
    return first, last, cfl, c0, has_sample, mask


def map_pixel(x_half, y_half, scale, iterations=DEFAULT_ITERATIONS):
    radius, z = cordic(abs(x_half), abs(y_half), iterations)
    theta0 = min(max(z, 0), QUARTER)
    theta = azimuth(x_half, y_half, theta0)

    rc = (radius * ((scale * SCALE_GAIN) >> 10)) >> 15
    rho = RHO[rho_index(theta0)]
    hc = (scale * rho) >> 10
    h = half_span(rho, radius)

    first, last, cfl, c0, has_sample, mask = range_window(rc, hc)
    return Mapped(theta, radius, rc, hc, h, first, last, cfl, c0, has_sample, mask, rc & 255)


def signed18(value):
    value %= TURN
    return value - TURN if value >= TURN // 2 else value


def holds(a, theta, h):
    return abs(signed18(a * 256 - theta)) <= h
