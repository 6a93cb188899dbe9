#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idg_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_FILES = ("nterm.hex", "vis.hex", "scr.hex", "sg.hex", "size.hex", "expect.txt")
PREAMBLE_CYCLES = 16


# DATA SOURCES

def signed(rng, bits=16):
    return rng.getrandbits(bits) - (1 << (bits - 1))


def sky_nterm(spacing=0.02):
    # n' = sqrt(1 - l^2 - m^2) - 1 for direction cosines spacing * (l, m)
    nterm = []
    for pixel in range(model.PIXELS):
        l, m = model.pixel_offsets(pixel)
        radius = (spacing * l) ** 2 + (spacing * m) ** 2
        nterm.append(round(65536 * (math.sqrt(1 - radius) - 1)))
    return nterm


def random_visibilities(rng, count):
    return [tuple(signed(rng) for _ in range(5)) for _ in range(count)]


def random_screen(rng):
    # A screen inside the unit circle keeps |p * conj(q)| below 1, so N2 never saturates.
    return [(rng.randint(-23170, 23170), rng.randint(-23170, 23170)) for _ in range(model.PIXELS)]


def ignored_bits(rng, width, noise):
    return rng.getrandbits(width) if noise else 0


# PACKET BUILDERS

def vis_pass(rng, visibilities, first, last, count=None, noise=False, data_beats=None):
    # data_beats below the count gives an early tlast, above it a late one
    count = len(visibilities) if count is None else count
    header_noise = ignored_bits(rng, 128, noise) & ~((0x1FF) | 3 << 16)
    words = [model.vis_word(*vis, ignored=ignored_bits(rng, 48, noise)) for vis in visibilities]
    if data_beats is not None:
        words = words[:data_beats]
        while len(words) < data_beats:
            words.append(model.vis_word(*random_visibilities(rng, 1)[0], ignored=ignored_bits(rng, 48, noise)))
    return model.vis_packet(model.vis_header(count, first, last, header_noise), words)


def scr_pass(rng, screen_p=None, screen_q=None, beats=model.SCREEN_BEATS):
    screen_p = screen_p or random_screen(rng)
    screen_q = screen_q or random_screen(rng)
    words = model.screen_words(screen_p, screen_q)[:beats]
    while len(words) < beats:
        words.append(rng.getrandbits(128))
    return model.screen_packet(words)


# CASES

def case_workload():
    rng = random.Random(1101)
    vis, scr = [], []
    for _ in range(3):
        vis += vis_pass(rng, random_visibilities(rng, 256), True, True)
        scr += scr_pass(rng)
    return sky_nterm(), vis, scr


def case_counts():
    rng = random.Random(1202)
    vis, scr = [], []
    counts = (1, 31, 32, 256)
    for index, count in enumerate(counts):
        first = index == 0
        last = index == len(counts) - 1
        vis += vis_pass(rng, random_visibilities(rng, count), first, last, noise=True)
        scr += scr_pass(rng)
    vis += vis_pass(rng, random_visibilities(rng, 5), True, True, noise=True)
    scr += scr_pass(rng)
    return sky_nterm(), vis, scr


def saturating_screens(rng):
    # Pixels 4k get p * conj(q) = (2, 2) and pixels 4k+1 get (2, 0) before N2 clamps them.
    screen_p, screen_q = random_screen(rng), random_screen(rng)
    for pixel in range(0, model.PIXELS, 4):
        screen_p[pixel] = (-32768, -32768)
        screen_q[pixel] = (-32768, 0)
        screen_p[pixel + 1] = (-32768, -32768)
        screen_q[pixel + 1] = (-32768, -32768)
        screen_p[pixel + 2] = (signed(rng), signed(rng))
        screen_q[pixel + 2] = (signed(rng), signed(rng))
    return screen_p, screen_q


def coherent_visibilities(rng, count, u, v, w):
    # Equal coordinates make every pixel's terms add in phase, so 256 of them overrun N1.
    return [(u, v, w, rng.randint(-32768, -32000), rng.randint(-32768, -32000)) for _ in range(count)]


def wrapping_visibilities(rng, count):
    visibilities = []
    for _ in range(count):
        u = rng.choice((-1, 1)) * rng.randint(16384, 32767)
        v = rng.choice((-1, 1)) * rng.randint(16384, 32767)
        visibilities.append((u, v, signed(rng), signed(rng), signed(rng)))
    return visibilities


def case_saturate():
    rng = random.Random(1303)
    vis, scr = [], []

    # three-pass subgrid that saturates N1 to N4
    screen_p, screen_q = saturating_screens(rng)
    vis += vis_pass(rng, coherent_visibilities(rng, 256, 700, -450, 1200), True, False)
    scr += scr_pass(rng, screen_p, screen_q)
    vis += vis_pass(rng, coherent_visibilities(rng, 256, 700, -450, 1200), False, False)
    scr += scr_pass(rng, screen_p, screen_q)
    vis += vis_pass(rng, wrapping_visibilities(rng, 32), False, True)
    scr += scr_pass(rng, screen_p, screen_q)

    # single pass with large u*l and v*m that must follow the wrapped phase
    vis += vis_pass(rng, wrapping_visibilities(rng, 64), True, True)
    scr += scr_pass(rng)
    return sky_nterm(), vis, scr


def case_errors():
    rng = random.Random(1404)
    vis, scr = [], []

    def normal():
        nonlocal vis, scr
        vis += vis_pass(rng, random_visibilities(rng, 3), True, True, noise=True)
        scr += scr_pass(rng)

    # header faults, each followed by a normal pass
    faults = (
        dict(visibilities=[], count=0),                                  # count 0, tlast on the header
        dict(visibilities=random_visibilities(rng, 6), data_beats=0),   # tlast on the header with count 6
        dict(visibilities=random_visibilities(rng, 40), data_beats=20), # tlast on beat 19 of 40
        dict(visibilities=random_visibilities(rng, 10), data_beats=15), # tlast on beat 14 of 10
        dict(visibilities=random_visibilities(rng, 300), count=300),    # count 300, tlast on beat 299
        dict(visibilities=[], count=0, data_beats=3),                    # count 0, tlast on beat 2
    )
    for fault in faults:
        vis += vis_pass(rng, fault["visibilities"], True, True, count=fault.get("count"),
                        noise=True, data_beats=fault.get("data_beats"))
        scr += scr_pass(rng)
        normal()

    # screen length faults
    for beats in (301, 520):
        vis += vis_pass(rng, random_visibilities(rng, 3), True, True, noise=True)
        scr += scr_pass(rng, beats=beats)
        normal()
    return sky_nterm(), vis, scr


def case_small():
    rng = random.Random(1505)
    vis, scr = [], []
    for _ in range(6):
        vis += vis_pass(rng, random_visibilities(rng, 4), True, True, noise=True)
        scr += scr_pass(rng)
    return sky_nterm(), vis, scr


def case_spacing():
    # Group 0 of each second pass ends 17 or 19 cycles after group 63 of the first: 1 + 16 and 1 + 18
    # after a pass of 40, 14 + 3 and 14 + 5 after one of 19, 13 + 4 after one of 20. The last two
    # subgrids get 19 from the bench's preamble between their passes, with counts of 1 and 0.
    rng = random.Random(1606)
    vis, scr = [], []
    for first_count, second_count in ((40, 17), (40, 19), (19, 4), (20, 5), (19, 6), (40, 1), (40, 0)):
        vis += vis_pass(rng, random_visibilities(rng, first_count), True, False)
        scr += scr_pass(rng)
        vis += vis_pass(rng, random_visibilities(rng, second_count), False, True)
        scr += scr_pass(rng)
    return sky_nterm(), vis, scr


def case_interlock():
    rng = random.Random(1707)
    vis, scr = [], []
    for first, last in ((True, True), (False, True), (False, True), (True, True), (True, True)):
        vis += vis_pass(rng, random_visibilities(rng, 10), first, last)
        scr += scr_pass(rng)
    return sky_nterm(), vis, scr


def case_run_edge():
    rng = random.Random(1808)
    vis, scr = [], []
    for _ in range(5):
        vis += vis_pass(rng, random_visibilities(rng, 40), True, True)
        scr += scr_pass(rng)
    return sky_nterm(), vis, scr


CASES = {
    "workload": (case_workload, "three single-pass subgrids of 256 random visibilities"),
    "counts": (case_counts, "four passes of 1, 31, 32 and 256, then one pass of 5"),
    "saturate": (case_saturate, "N1 to N4 saturation and phase wrap from large u*l and v*m"),
    "errors": (case_errors, "every visibility header and screen length fault, each followed by a normal pass"),
    "small": (case_small, "six single-pass subgrids of 4 visibilities"),
    "spacing": (case_spacing, "seven two-pass subgrids whose second pass ends group 0 17 or 19 cycles after the first"),
    "interlock": (case_interlock, "five passes of 10 flagged (first, last), (-, last), (-, last), then twice (first, last)"),
    "run_edge": (case_run_edge, "five single-pass subgrids of 40 visibilities"),
}


# CASE CHECKS

def check_saturate(nterm, vis, stats):
    for narrowing in ("N1", "N2", "N3", "N4"):
        if not stats.get(narrowing):
            raise SystemExit(f"saturate: no component saturates at {narrowing}")
    passes, _ = model.parse_vis_stream(vis)
    wrap_u = wrap_v = False
    for vis_pass_record in passes:
        for u, v, _, _, _ in vis_pass_record["visibilities"]:
            extremes = (-16, 15)
            wrap_u = wrap_u or any(not -32768 <= u * l < 32768 for l in extremes)
            wrap_v = wrap_v or any(not -32768 <= v * m < 32768 for m in extremes)
    if not (wrap_u and wrap_v):
        raise SystemExit("saturate: no u*l or v*m product leaves the 16-bit range")


def check_errors(result):
    if not (result["vis_hdr"] and result["scr_len"]):
        raise SystemExit("errors: an error flag stays clear")


# OUTPUT

def stream_lines(beats):
    return [f"{int(tlast):01x}{tdata:032x}" for tdata, tlast in beats]


def cycle_estimate(passes):
    return PREAMBLE_CYCLES + sum(64 * max(record["count"], 32) for record in passes)


def expect_text(name, result, stats, cycles):
    lines = [
        f"case {name}",
        f"ERROR 0x{result['error']:08x} (vis_hdr {int(result['vis_hdr'])}, scr_len {int(result['scr_len'])})",
        f"PASS_COUNT {result['pass_count']}",
        f"SUBGRID_COUNT {result['subgrid_count']}",
        "passes (count first last): " + ", ".join(
            f"{record['count']} {int(record['first'])} {int(record['last'])}" for record in result["passes"]),
        "saturated components: " + ", ".join(f"{key} {stats.get(key, 0)}" for key in ("N1", "N2", "N3", "N4")),
        f"feeder cycles, preamble and passes: {cycles}",
    ]
    return "\n".join(lines) + "\n"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(name, root):
    builder = CASES[name][0]
    nterm, vis, scr = builder()
    stats = {}
    result = model.run_streams(vis, scr, nterm, stats)
    if name == "saturate":
        check_saturate(nterm, vis, stats)
    if name == "errors":
        check_errors(result)

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    vis_lines = stream_lines(vis)
    scr_lines = stream_lines(scr)
    sg_lines = stream_lines(result["subgrid_beats"])
    write_lines(os.path.join(folder, "nterm.hex"), [f"{word:08x}" for word in model.nterm_words(nterm)])
    write_lines(os.path.join(folder, "vis.hex"), vis_lines)
    write_lines(os.path.join(folder, "scr.hex"), scr_lines)
    write_lines(os.path.join(folder, "sg.hex"), sg_lines)
    write_lines(os.path.join(folder, "size.hex"), [f"{len(lines):08x}" for lines in (vis_lines, scr_lines, sg_lines)])
    cycles = cycle_estimate(result["passes"])
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write(expect_text(name, result, stats, cycles))
    return len(vis_lines), len(scr_lines), len(sg_lines), cycles


def check(names):
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            generate(name, scratch)
        stale = []
        for name in names:
            for file_name in CASE_FILES:
                fresh = os.path.join(scratch, name, file_name)
                committed = os.path.join(CASES_DIR, name, file_name)
                if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                    stale.append(os.path.join(name, file_name))
    for path in stale:
        print(f"differs: {path}")
    return not stale


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--list", action="store_true", help="list the cases and exit")
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ from a fresh run")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))

    if arguments.list:
        for name, (_, description) in CASES.items():
            print(f"{name:10s} {description}")
        return 0
    if arguments.check:
        if check(names):
            print("cases match the model")
            return 0
        return 1

    for name in names:
        vis, scr, sg, cycles = generate(name, arguments.out)
        print(f"{name:10s} vis {vis:5d}  scr {scr:5d}  sg {sg:5d}  cycles {cycles}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
