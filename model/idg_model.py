import math

PIXELS = 1024
SUBGRID_SIZE = 32
MAX_COUNT = 256
SCREEN_BEATS = 512
SUBGRID_BEATS = 512
TABLE_SCALE = 8191
SUM_BITS = 40
MASK32 = (1 << 32) - 1


# ROUNDING AND SATURATION

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def round_saturate(value, shift, bits, stats=None, narrowing=None):
    rounded = rne(value, shift)
    result = sat(rounded, bits)
    if stats is not None and result != rounded:
        stats[narrowing] = stats.get(narrowing, 0) + 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# PHASE AND PHASOR

def pixel_offsets(pixel):
    return pixel % SUBGRID_SIZE - 16, pixel // SUBGRID_SIZE - 16


def wrapped_phase(u, v, w, l, m, nterm):
    return (u * l + v * m + ((w * nterm) >> 16)) & 0xFFFF


def quarter_wave_table():
    return [round(TABLE_SCALE * math.sin(2 * math.pi * (2 * k + 1) / 2048)) for k in range(256)]


QUARTER_WAVE = quarter_wave_table()


def phasor(phase):
    index = phase >> 6
    quadrant = index >> 8
    k = index & 255
    near = QUARTER_WAVE[k]
    far = QUARTER_WAVE[255 - k]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


# LANE

def lane_sum(visibilities, pixel, nterm):
    l, m = pixel_offsets(pixel)
    n = nterm[pixel]
    sum_re = 0
    sum_im = 0
    for u, v, w, re, im in visibilities:
        c, s = phasor(wrapped_phase(u, v, w, l, m, n))
        sum_re += re * c - im * s
        sum_im += re * s + im * c

    # 256 terms of at most 2^30 in magnitude always fit
    limit = 1 << (SUM_BITS - 1)
    assert -limit <= sum_re < limit and -limit <= sum_im < limit
    return sum_re, sum_im


# POST

def narrow_sum(lane_value, stats=None):
    return tuple(round_saturate(part, 13, 24, stats, "N1") for part in lane_value)


def screen_gain(screen_p, screen_q, stats=None):
    p_re, p_im = screen_p
    q_re, q_im = screen_q
    gain_re = p_re * q_re + p_im * q_im
    gain_im = p_im * q_re - p_re * q_im
    return round_saturate(gain_re, 15, 16, stats, "N2"), round_saturate(gain_im, 15, 16, stats, "N2")


def screen_product(narrowed, gain, stats=None):
    r_re, r_im = narrowed
    g_re, g_im = gain
    product_re = r_re * g_re - r_im * g_im
    product_im = r_re * g_im + r_im * g_re
    return round_saturate(product_re, 7, 32, stats, "N3"), round_saturate(product_im, 7, 32, stats, "N3")


def accumulate(previous, product, first, stats=None):
    if first:
        return product
    return tuple(round_saturate(old + new, 0, 32, stats, "N4") for old, new in zip(previous, product))


def run_pass(accumulators, vis_pass, screen_p, screen_q, nterm, stats=None):
    if not vis_pass["first"] and accumulators is None:
        raise ValueError("a pass without the first flag needs an open subgrid")
    result = []
    for pixel in range(PIXELS):
        narrowed = narrow_sum(lane_sum(vis_pass["visibilities"], pixel, nterm), stats)
        gain = screen_gain(screen_p[pixel], screen_q[pixel], stats)
        product = screen_product(narrowed, gain, stats)
        previous = None if vis_pass["first"] else accumulators[pixel]
        result.append(accumulate(previous, product, vis_pass["first"], stats))
    return result


# SUBGRID STREAM

def subgrid_beats(accumulators):
    beats = []
    for beat in range(SUBGRID_BEATS):
        even_re, even_im = accumulators[2 * beat]
        odd_re, odd_im = accumulators[2 * beat + 1]
        tdata = (even_re & MASK32) | (even_im & MASK32) << 32 | (odd_re & MASK32) << 64 | (odd_im & MASK32) << 96
        beats.append((tdata, beat == SUBGRID_BEATS - 1))
    return beats


def unpack_subgrid(beats):
    pixels = []
    for tdata, _ in beats:
        for field in range(2):
            re = to_signed(tdata >> (64 * field), 32)
            im = to_signed(tdata >> (64 * field + 32), 32)
            pixels.append((re, im))
    return pixels


# VISIBILITY STREAM INGRESS

def vis_header(count, first, last, ignored=0):
    return ignored | (count & 0x1FF) | int(first) << 16 | int(last) << 17


def vis_word(u, v, w, re, im, ignored=0):
    fields = (u, v, w, re, im)
    word = ignored << 80
    for position, field in enumerate(fields):
        word |= (field & 0xFFFF) << (16 * position)
    return word


def split_vis_word(tdata):
    return tuple(to_signed(tdata >> (16 * position), 16) for position in range(5))


def vis_packet(header, words):
    # tlast goes on the last word, or on the header when there is none
    beats = [(header, not words)]
    beats += [(word, index == len(words) - 1) for index, word in enumerate(words)]
    return beats


def parse_vis_stream(beats):
    passes = []
    error = False
    position = 0
    while position < len(beats):
        header, header_last = beats[position]
        position += 1
        count = header & 0x1FF
        effective = min(max(count, 1), MAX_COUNT)
        expected_last = count - 1 if count else -1

        # Beats beyond the header's count are taken and dropped until tlast, so a
        # count of 0 always runs as one zero visibility.
        stored = min(count, MAX_COUNT)
        visibilities = []
        end = -1 if header_last else None
        index = 0
        while end is None and position < len(beats):
            tdata, tlast = beats[position]
            position += 1
            if index < stored:
                visibilities.append(split_vis_word(tdata))
            if tlast:
                end = index
            index += 1

        # tlast position check
        if end is None:
            mismatch = index > expected_last
        else:
            mismatch = end != expected_last
        error = error or count > MAX_COUNT or mismatch

        # A stream that ends before the bank is full leaves the pass unrun.
        if end is None and len(visibilities) < effective:
            break
        visibilities += [(0, 0, 0, 0, 0)] * (effective - len(visibilities))
        passes.append({
            "count": effective,
            "first": bool(header >> 16 & 1),
            "last": bool(header >> 17 & 1),
            "visibilities": visibilities,
        })
    return passes, error


# SCREEN STREAM INGRESS

def screen_words(screen_p, screen_q):
    words = []
    for screen in (screen_p, screen_q):
        for beat in range(PIXELS // 4):
            word = 0
            for lane in range(4):
                re, im = screen[4 * beat + lane]
                word |= (re & 0xFFFF) << (32 * lane) | (im & 0xFFFF) << (32 * lane + 16)
            words.append(word)
    return words


def screen_packet(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def unpack_screen_words(words):
    pixels = []
    for word in words:
        for lane in range(4):
            pixels.append((to_signed(word >> (32 * lane), 16), to_signed(word >> (32 * lane + 16), 16)))
    return pixels[:PIXELS], pixels[PIXELS:]


def parse_scr_stream(beats):
    screens = []
    error = False
    position = 0
    while position < len(beats):
        words = []
        end = None
        index = 0
        while end is None and position < len(beats):
            tdata, tlast = beats[position]
            position += 1
            if index < SCREEN_BEATS:
                words.append(tdata)
            if tlast:
                end = index
            index += 1

        # packet length check
        if end is None:
            mismatch = index > SCREEN_BEATS - 1
        else:
            mismatch = end != SCREEN_BEATS - 1
        error = error or mismatch

        if end is None and len(words) < SCREEN_BEATS:
            break
        words += [0] * (SCREEN_BEATS - len(words))
        screens.append(unpack_screen_words(words))
    return screens, error


# WHOLE BLOCK

def run_streams(vis_beats, scr_beats, nterm, stats=None):
    vis_passes, vis_hdr = parse_vis_stream(vis_beats)
    screens, scr_len = parse_scr_stream(scr_beats)

    # A pass runs once both of its packets are loaded.
    accumulators = None
    output = []
    passes = min(len(vis_passes), len(screens))
    subgrids = 0
    for vis_pass, (screen_p, screen_q) in zip(vis_passes, screens):
        accumulators = run_pass(accumulators, vis_pass, screen_p, screen_q, nterm, stats)
        if vis_pass["last"]:
            output += subgrid_beats(accumulators)
            subgrids += 1

    return {
        "subgrid_beats": output,
        "vis_hdr": vis_hdr,
        "scr_len": scr_len,
        "error": int(vis_hdr) | int(scr_len) << 1,
        "pass_count": passes & MASK32,
        "subgrid_count": subgrids & MASK32,
        "passes": vis_passes[:passes],
    }


# N-TERM TABLE

def nterm_words(nterm):
    return [(nterm[2 * word] & 0xFFFF) | (nterm[2 * word + 1] & 0xFFFF) << 16 for word in range(PIXELS // 2)]
