"""FP32 arithmetic of the tile: fused multiply-add, directed roundings and the reciprocal seed."""

from fractions import Fraction

SIGN = 0x80000000
QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
MIN_NORMAL = 0x00800000
ONE = 0x3F800000

# markers for infinite operands of the directed roundings
INF = float("inf")
NINF = float("-inf")

# field access

def sign_of(bits):
    return (bits >> 31) & 1


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def is_zero(bits):
    # denormals read as zero
    return (bits & 0x7F800000) == 0 and not is_nan(bits)


def flush(bits):
    """Input view of a pattern: a denormal becomes the zero of its sign."""
    if (bits & 0x7F800000) == 0:
        return bits & SIGN
    return bits


def dyadic(bits):
    """Finite pattern as (m, e) with value m * 2^e, m signed. Denormals give (0, 0)."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        raise ValueError("not finite: %08x" % bits)
    if exponent == 0:
        return (0, 0)
    m = (1 << 23) | (bits & 0x7FFFFF)
    if bits & SIGN:
        m = -m
    return (m, exponent - 150)


def value(bits):
    """Exact value as a Fraction, or INF / NINF, or None for NaN. Denormals read as zero."""
    if is_nan(bits):
        return None
    if is_inf(bits):
        return NINF if bits & SIGN else INF
    m, e = dyadic(bits)
    return Fraction(m) * Fraction(2) ** e


def to_float(bits):
    """Python float of the input view (exact for every FP32 value)."""
    if is_nan(bits):
        return float("nan")
    if is_inf(bits):
        return NINF if bits & SIGN else INF
    m, e = dyadic(bits)
    if m == 0:
        return -0.0 if bits & SIGN else 0.0
    return float(Fraction(m) * Fraction(2) ** e)


# rounding cores

def _round_nearest(m, e):
    """m * 2^e (m signed, non-zero) to FP32 with round to nearest even, unbounded exponent,
    then flush below 2^-126 and overflow at 2^128."""
    sign = SIGN if m < 0 else 0
    mag = -m if m < 0 else m
    length = mag.bit_length()
    shift = length - 24
    if shift > 0:
        q = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (q & 1)):
            q += 1
            if q >> 24:
                q >>= 1
                shift += 1
        exponent = e + shift
    else:
        q = mag << -shift
        exponent = e + shift
    biased = exponent + 150
    if biased >= 255:
        return sign | POS_INF
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (q & 0x7FFFFF)


def round_directed(m, e, width, up):
    """m * 2^e to a width-bit significand in the FP32 exponent range, toward +inf when up,
    else toward -inf. Never -0 and never a denormal."""
    if m == 0:
        return 0
    negative = m < 0
    mag = -m if negative else m
    away = up != negative
    length = mag.bit_length()
    shift = length - width
    if shift > 0:
        q = mag >> shift
        if away and (mag & ((1 << shift) - 1)):
            q += 1
            if q >> width:
                q >>= 1
                shift += 1
        exponent = e + shift
    else:
        q = mag << -shift
        exponent = e + shift
    sign = SIGN if negative else 0
    biased = exponent + width - 1 + 127
    if biased <= 0:
        return (sign | MIN_NORMAL) if away else 0
    if biased >= 255:
        if away:
            return sign | POS_INF
        return sign | (254 << 23) | (((1 << (width - 1)) - 1) << (24 - width))
    return sign | (biased << 23) | ((q - (1 << (width - 1))) << (24 - width))


def _exact_parts(x):
    """Fraction or int to (numerator, power of two) when dyadic, else None."""
    x = Fraction(x)
    den = x.denominator
    if den & (den - 1):
        return None
    return (x.numerator, -(den.bit_length() - 1))


def _directed(x, width, up):
    if isinstance(x, float):
        if x == INF:
            return POS_INF
        if x == NINF:
            return NEG_INF
        x = Fraction(x)
    parts = _exact_parts(x)
    if parts is not None:
        return round_directed(parts[0], parts[1], width, up)

    # general rational: scale so the integer part has width + 2 bits, keep a sticky bit
    x = Fraction(x)
    if x == 0:
        return 0
    mag = abs(x)
    shift = width + 2 - (mag.numerator.bit_length() - mag.denominator.bit_length())
    scaled = mag * Fraction(2) ** shift
    whole = scaled.numerator // scaled.denominator
    sticky = 1 if whole * scaled.denominator != scaled.numerator else 0
    m = (whole << 1) | sticky
    if x < 0:
        m = -m
    return round_directed(m, -shift - 1, width, up)


def down32(x):
    return _directed(x, 24, False)


def up32(x):
    return _directed(x, 24, True)


def down16(x):
    return _directed(x, 16, False)


def up16(x):
    return _directed(x, 16, True)


def rne_ieee(x):
    """Caller-side IEEE 754 round to nearest even, with denormal results and overflow to inf.
    Used to build ray words, never inside the tile."""
    if isinstance(x, float) and x in (INF, NINF):
        return POS_INF if x > 0 else NEG_INF
    x = Fraction(x)
    if x == 0:
        return 0
    sign = SIGN if x < 0 else 0
    mag = abs(x)

    # exponent of the leading bit, clamped to the denormal range
    lead = mag.numerator.bit_length() - mag.denominator.bit_length()
    if Fraction(2) ** lead > mag:
        lead -= 1
    lead = max(lead, -126)
    scaled = mag * Fraction(2) ** (23 - lead)
    q = scaled.numerator // scaled.denominator
    rest = scaled - q
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and (q & 1)):
        q += 1
    if q >> 24:
        q >>= 1
        lead += 1
    if lead > 127:
        return sign | POS_INF
    if q < (1 << 23):
        return sign | q
    return sign | ((lead + 127) << 23) | (q & 0x7FFFFF)


# fused multiply-add

def fma(a, b, c, neg_a=False, neg_c=False):
    if neg_a:
        a ^= SIGN
    if neg_c:
        c ^= SIGN
    a = flush(a)
    b = flush(b)
    c = flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    product_sign = (a ^ b) & SIGN
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    c_zero = (c & 0x7FFFFFFF) == 0

    # infinities
    if is_inf(a) or is_inf(b):
        if a_zero or b_zero:
            return QNAN
        if is_inf(c) and (c & SIGN) != product_sign:
            return QNAN
        return product_sign | POS_INF
    if is_inf(c):
        return c

    # zero product
    if a_zero or b_zero:
        if c_zero:
            return product_sign & c
        return c

    ma, ea = dyadic(a)
    mb, eb = dyadic(b)
    mp = ma * mb
    ep = ea + eb
    if c_zero:
        return _round_nearest(mp, ep)
    mc, ec = dyadic(c)
    if ep < ec:
        total = mp + (mc << (ec - ep))
        e = ep
    else:
        total = (mp << (ep - ec)) + mc
        e = ec
    if total == 0:
        return 0
    return _round_nearest(total, e)


# reciprocal seed

SEED_TABLE = [(2 ** 22 + 513 + 2 * i) // (2 * (513 + 2 * i)) for i in range(256)]


def seed(det_bits):
    det = flush(det_bits)
    exponent = (det >> 23) & 0xFF
    if exponent == 0 or exponent == 0xFF or exponent >= 253:
        return 0
    entry = SEED_TABLE[(det >> 15) & 0xFF]
    return (det & SIGN) | ((253 - exponent) << 23) | ((entry - 2048) << 12)
