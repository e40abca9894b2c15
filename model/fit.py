"""Bit-exact model of the fit, as given in the fit specification.

fit_segment() returns the raw field values of one result (16-bit patterns
for a1, a2, c, radius, freq and decay, two bits for flags).
fit_segment_float() solves the same least-squares problem in double
precision and serves only for accuracy comparison.
"""

import math

SAMPLES = 128
EQUATIONS = 126

# normalized sums and divider operands
MATRIX_BITS = 28
DIVISOR_BITS = 24
COEFFICIENT_FRACTION = 21
COEFFICIENT_LIMIT = (1 << 23) - 1

# cordic and logarithm
CORDIC_ITERATIONS = 18
ANGLE_FRACTION = 24
RADIUS_FRACTION = 24
LOG_ITERATIONS = 16
LOG_FRACTION = 24


# rounded from double precision as table_values() shows
ANGLE_TABLE = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430,
    5215, 2608, 1304, 652, 326, 163, 81, 41, 20,
)
LOG_TABLE = (
    6802576, 3743728, 1976071, 1017112, 516263, 260117, 130563, 65408,
    32736, 16376, 8190, 4096, 2048, 1024, 512, 256,
)
LOG_TWO = 11629080
GAIN_INVERSE = 10188014


def table_values():
    """The constants as computed in double precision, for comparison with the literals."""
    gain = 1.0
    for i in range(CORDIC_ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return dict(
        ANGLE_TABLE=tuple(round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_FRACTION))
                          for i in range(CORDIC_ITERATIONS)),
        LOG_TABLE=tuple(round(math.log1p(2.0 ** -k) * (1 << LOG_FRACTION))
                        for k in range(1, LOG_ITERATIONS + 1)),
        LOG_TWO=round(math.log(2.0) * (1 << LOG_FRACTION)),
        GAIN_INVERSE=round((1 << RADIUS_FRACTION) / gain),
    )


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _saturate(value, low, high):
    return max(low, min(high, value))


def _samples(samples):
    values = [to_signed16(int(s)) for s in samples]
    if len(values) != SAMPLES:
        raise ValueError("a segment has %d samples, got %d" % (SAMPLES, len(values)))
    return values


def _bit_length_magnitude(value):
    # ones' complement magnitude: v >>> s fits a signed field of b bits
    # exactly when this has at most b - 1 + s bits
    return (value if value >= 0 else ~value).bit_length()


def _divide(numerator, divisor):
    # quotient truncated toward zero, magnitude limited
    magnitude = abs(numerator)
    if magnitude >= (4 * divisor):
        quotient = COEFFICIENT_LIMIT
    else:
        quotient = (magnitude << COEFFICIENT_FRACTION) // divisor
    return -quotient if numerator < 0 else quotient


def _square_root(value):
    return math.isqrt(value)


def _cordic(real, imaginary):
    # vectoring from the right half plane, quarter turn first if needed
    if real < 0:
        x = imaginary
        y = -real
        angle = 1 << (ANGLE_FRACTION - 2)
    else:
        x = real
        y = imaginary
        angle = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ANGLE_TABLE[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ANGLE_TABLE[i]
    return x, angle


def _negative_log(radius):
    one = 1 << RADIUS_FRACTION
    if radius >= one:
        return 0
    total = 0
    value = radius
    # below a quarter the result saturates on its own
    if value < (one >> 1):
        value <<= 1
        total = LOG_TWO
    for k in range(1, LOG_ITERATIONS + 1):
        trial = value + (value >> k)
        if trial < one:
            value = trial
            total += LOG_TABLE[k - 1]
    return total + (one - value)


def fit_trace(samples):
    """All intermediate values of the fit, by the names of the specification."""
    x = _samples(samples)
    t = {}

    # segment sums
    total = sum(x)
    lag0 = sum(v * v for v in x)
    lag1 = sum(x[n] * x[n - 1] for n in range(1, SAMPLES))
    lag2 = sum(x[n] * x[n - 2] for n in range(2, SAMPLES))
    t.update(total=total, lag0=lag0, lag1=lag1, lag2=lag2)

    # boundary terms
    suu = lag0 - x[0] * x[0] - x[127] * x[127]
    svv = lag0 - x[126] * x[126] - x[127] * x[127]
    suv = lag1 - x[127] * x[126]
    syu = lag1 - x[1] * x[0]
    syv = lag2
    su = total - x[0] - x[127]
    sv = total - x[126] - x[127]
    sy = total - x[0] - x[1]
    t.update(suu=suu, svv=svv, suv=suv, syu=syu, syv=syv, su=su, sv=sv, sy=sy)

    # centring
    cuu = EQUATIONS * suu - su * su
    cvv = EQUATIONS * svv - sv * sv
    cuv = EQUATIONS * suv - su * sv
    cyu = EQUATIONS * syu - sy * su
    cyv = EQUATIONS * syv - sy * sv
    t.update(cuu=cuu, cvv=cvv, cuv=cuv, cyu=cyu, cyv=cyv)

    # normalization
    spread = 0
    for v in (cuu, cvv, cuv, cyu, cyv):
        spread = max(spread, _bit_length_magnitude(v))
    shift = max(0, spread - (MATRIX_BITS - 1))
    kuu = cuu >> shift
    kvv = cvv >> shift
    kuv = cuv >> shift
    kyu = cyu >> shift
    kyv = cyv >> shift
    t.update(shift=shift, kuu=kuu, kvv=kvv, kuv=kuv, kyu=kyu, kyv=kyv)

    # cramer
    determinant = kuu * kvv - kuv * kuv
    numerator1 = kyu * kvv - kuv * kyv
    numerator2 = kuu * kyv - kuv * kyu
    t.update(determinant=determinant, numerator1=numerator1, numerator2=numerator2)

    result = dict(a1=0, a2=0, c=0, radius=0, freq=0, decay=0, flags=0)
    if determinant <= 0:
        result["flags"] = 1
        t.update(result)
        return t

    divisor_shift = max(0, determinant.bit_length() - DIVISOR_BITS)
    divisor = determinant >> divisor_shift
    dividend1 = numerator1 >> divisor_shift
    dividend2 = numerator2 >> divisor_shift
    coefficient1 = _divide(dividend1, divisor)
    coefficient2 = _divide(dividend2, divisor)
    t.update(divisor_shift=divisor_shift, divisor=divisor, dividend1=dividend1,
             dividend2=dividend2, coefficient1=coefficient1, coefficient2=coefficient2)

    # offset
    offset_numerator = (sy << COEFFICIENT_FRACTION) - coefficient1 * su - coefficient2 * sv
    offset_reduced = offset_numerator >> 14
    offset_magnitude = (abs(offset_reduced) + 63 * 128) // (126 * 128)
    offset = -offset_magnitude if offset_reduced < 0 else offset_magnitude
    t.update(offset_numerator=offset_numerator, offset_reduced=offset_reduced, offset=offset)

    a1 = _saturate((coefficient1 + 64) >> 7, -32768, 32767)
    a2 = _saturate((coefficient2 + 64) >> 7, -32768, 32767)
    result["a1"] = a1 & 0xFFFF
    result["a2"] = a2 & 0xFFFF
    result["c"] = _saturate(offset, -32768, 32767) & 0xFFFF

    # roots
    discriminant = ((coefficient1 * coefficient1) >> 23) + coefficient2
    t.update(discriminant=discriminant)
    if discriminant >= 0:
        result["flags"] = 2
        t.update(result)
        return t

    imaginary = _square_root((-discriminant) << 23)
    cordic_x, angle = _cordic(coefficient1, imaginary)
    radius_fine = (cordic_x * GAIN_INVERSE) >> 22
    t.update(imaginary=imaginary, cordic_x=cordic_x, angle=angle, radius_fine=radius_fine)

    result["radius"] = _saturate((radius_fine + 256) >> 9, 0, 0xFFFF)
    result["freq"] = _saturate((angle + 128) >> 8, 0, 0xFFFF)
    log_value = _negative_log(radius_fine)
    t.update(log_value=log_value)
    result["decay"] = _saturate((log_value + 128) >> 8, 0, 0xFFFF)
    t.update(result)
    return t


def fit_segment(samples):
    """Raw record fields of the fit of one 128-sample segment."""
    t = fit_trace(samples)
    return {key: t[key] for key in ("a1", "a2", "c", "radius", "freq", "decay", "flags")}


def fit_segment_float(samples):
    """Double-precision least squares with the same outputs in real units."""
    x = [float(v) for v in _samples(samples)]
    u = x[1:127]
    v = x[0:126]
    y = x[2:128]
    n = float(EQUATIONS)
    mu = sum(u) / n
    mv = sum(v) / n
    my = sum(y) / n
    cuu = sum((a - mu) * (a - mu) for a in u)
    cvv = sum((b - mv) * (b - mv) for b in v)
    cuv = sum((a - mu) * (b - mv) for a, b in zip(u, v))
    cyu = sum((c - my) * (a - mu) for c, a in zip(y, u))
    cyv = sum((c - my) * (b - mv) for c, b in zip(y, v))
    determinant = cuu * cvv - cuv * cuv
    result = dict(a1=0.0, a2=0.0, c=0.0, radius=0.0, freq=0.0, decay=0.0, flags=0)
    if determinant <= 1e-9 * max(cuu * cvv, 1.0):
        result["flags"] = 1
        return result
    a1 = (cyu * cvv - cuv * cyv) / determinant
    a2 = (cuu * cyv - cuv * cyu) / determinant
    result["a1"] = a1
    result["a2"] = a2
    result["c"] = my - a1 * mu - a2 * mv
    discriminant = a1 * a1 / 4.0 + a2
    if discriminant >= 0.0:
        result["flags"] = 2
        return result
    radius = math.sqrt(-a2)
    result["radius"] = radius
    result["freq"] = math.atan2(math.sqrt(-discriminant), a1 / 2.0) / (2.0 * math.pi)
    result["decay"] = max(0.0, -math.log(radius))
    return result
