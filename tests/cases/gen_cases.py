#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

CASES = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES))
sys.path.insert(0, os.path.join(ROOT, "model"))

import zfeq_model as model  # noqa: E402

COMMAND = "python3 tests/cases/gen_cases.py"

# SLOTS OF EACH RUN (code count K per slot, or K and a kind of channel)
# strong: OVSF index 0 with a constant scramble sign, and full-scale taps aligned to the codes, so that the responses
# reach the 12-bit limit and the diagonals come near the largest that any estimates give (about 13,400)
# singular: code 0 repeated twice, once with one tap moved, under strong samples (diagonals of 0 and a few, saturated
# unknowns)
# in_phase: strong taps on every code and the same QPSK symbol on every code and symbol, so that all responses add in
# phase and the samples are scaled to full scale
RUNS = {
    "workload": [8, 8],
    "burst": [1, 3, 6, 7, 8, (2, "strong"), (3, "singular")],
    "codes": [1, 2, 3, 4, 5, 6, 7, 8, 2],
    "registers": [3, 5, 4],
    "resets": [2, 4, 1, 2],
    "power": [1, 1, 1],
    "errors": [2, 6, 2, 3],
    "framing": [3, 4, 2, 5],
    "timing": [3],
    "extremes": [(8, "in_phase"), (8, "singular"), (2, "strong")],
    "reenable": [2, 5],
    "event_flags": [2],
    "estimate_loss": [6, 1, 6, 6, 6, 5],
}

# FILE LAYOUT (48-bit words)
ESTIMATE_BASE = 0x010
SAMPLE_BASE = 0x110
EXPECTED_BASE = 0x3D0
FILE_WORDS = 0x480

TARGET_SAMPLE_RMS = 380.0     # per component, leaves about 5 sigma below full scale
SAMPLE_PEAK = 1900
FULL_SCALE = 2047
NOISE_SIGMA = 1.0
SINGULAR_TAP_SIGMA = 250.0
SINGULAR_SAMPLE_SIGMA = 80.0   # gives a mix of saturated and unsaturated unknowns on the dependent columns


def gaussian_taps(rng, decay):
    taps = []
    for t in range(model.TAPS):
        power = math.exp(-t / decay)
        taps.append(complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) * math.sqrt(power / 2.0))
    return taps


def aligned_taps(rng, code, scramble):
    """Full-scale taps matched to the code's chips, so that all terms of response chip 15 add up."""
    level = rng.choice(((2047, 2047), (2047, -2048), (-2048, 2047), (-2048, -2048)))
    taps = []
    for t in range(model.TAPS):
        sign, turns = model.spreading_chip(code, scramble, 15 - t)
        re, im = level
        for _ in range((4 - turns) % 4):
            re, im = -im, re
        taps.append((model.saturate(sign * re, 12), model.saturate(sign * im, 12)))
    return taps


def quantize(value):
    return (model.saturate(int(round(value.real)), 12), model.saturate(int(round(value.imag)), 12))


def received(k_codes, resp, symbols, noise):
    """Block samples[chip][branch] for one data block of QPSK symbols."""
    samples = []
    for n in range(model.BLOCK_CHIPS):
        per_branch = []
        for b in range(2):
            acc_re = 0
            acc_im = 0
            for s in range(model.SYMBOLS):
                offset = n - model.SF * s
                if offset < 0 or offset >= model.RESP_LEN:
                    continue
                for k in range(k_codes):
                    r_re, r_im = resp[k][b][offset]
                    d_re, d_im = symbols[s][k]
                    acc_re += r_re * d_re - r_im * d_im
                    acc_im += r_re * d_im + r_im * d_re
            per_branch.append((acc_re + noise[n][b][0], acc_im + noise[n][b][1]))
        samples.append(per_branch)
    return samples


def matched_slot(rng, run, index, k_codes, codes, scramble):
    """Random channel shapes and QPSK symbols, the estimates scaled until the samples sit near the target level."""
    shapes = [[gaussian_taps(rng, rng.uniform(1.5, 6.0)) for b in range(2)] for k in range(k_codes)]
    symbols = [[[(rng.choice((-1, 1)), rng.choice((-1, 1))) for k in range(k_codes)]
                for s in range(model.SYMBOLS)] for block in range(2)]
    noise = [[(int(round(rng.gauss(0.0, NOISE_SIGMA))), int(round(rng.gauss(0.0, NOISE_SIGMA))))
              for b in range(2)] for n in range(model.SLOT_CHIPS)]

    scale = 600.0
    for attempt in range(40):
        estimates = [[[quantize(scale * tap) for tap in shapes[k][b]] for b in range(2)]
                     for k in range(k_codes)]
        resp = model.build_responses(k_codes, codes, scramble, estimates)
        block1 = received(k_codes, resp, symbols[0], noise[:model.BLOCK_CHIPS])
        block2 = received(k_codes, resp, symbols[1], noise[model.BLOCK_CHIPS:])
        values = [v for chip in block1 + block2 for pair in chip for v in pair]
        rms = math.sqrt(sum(v * v for v in values) / len(values))
        peak = max(abs(v) for v in values)
        if peak <= SAMPLE_PEAK and rms >= 0.9 * TARGET_SAMPLE_RMS:
            break
        factor = TARGET_SAMPLE_RMS / max(rms, 1.0)
        if peak * factor > SAMPLE_PEAK:
            factor = 0.97 * SAMPLE_PEAK / peak
        scale *= factor
    else:
        raise RuntimeError(f"{run} slot {index}: no scale fits the sample range")
    return estimates, [tuple(pair) for pair in block1 + block2]


def strong_samples(rng, k_codes, codes, scramble, estimates, in_phase=False):
    """QPSK through the full-scale responses, scaled down into the sample range."""
    resp = model.build_responses(k_codes, codes, scramble, estimates)
    if in_phase:
        symbol = (rng.choice((-1, 1)), rng.choice((-1, 1)))
        symbols = [[[symbol] * k_codes for s in range(model.SYMBOLS)] for block in range(2)]
    else:
        symbols = [[[(rng.choice((-1, 1)), rng.choice((-1, 1))) for k in range(k_codes)]
                    for s in range(model.SYMBOLS)] for block in range(2)]
    silent = [[(0, 0), (0, 0)] for n in range(model.BLOCK_CHIPS)]
    chips = received(k_codes, resp, symbols[0], silent) + received(k_codes, resp, symbols[1], silent)
    peak = max(abs(v) for chip in chips for pair in chip for v in pair)
    factor = min(1.0, (FULL_SCALE - 4 * NOISE_SIGMA if in_phase else SAMPLE_PEAK) / peak)
    samples = []
    for chip in chips:
        samples.append(tuple(quantize(complex(re * factor + rng.gauss(0.0, NOISE_SIGMA),
                                              im * factor + rng.gauss(0.0, NOISE_SIGMA))) for re, im in chip))
    return samples


def singular_taps(rng, k_codes):
    """Code 2 repeats code 0 exactly and code 1 repeats it with one tap moved by a few LSBs."""
    estimates = [[[quantize(complex(rng.gauss(0.0, SINGULAR_TAP_SIGMA), rng.gauss(0.0, SINGULAR_TAP_SIGMA)))
                   for t in range(model.TAPS)] for b in range(2)] for k in range(k_codes)]
    estimates[2] = [list(taps) for taps in estimates[0]]
    estimates[1] = [list(taps) for taps in estimates[0]]
    tap = rng.randrange(model.TAPS)
    offset = rng.randrange(3, 13)
    for b in range(2):
        re, im = estimates[1][b][tap]
        estimates[1][b][tap] = (model.saturate(re + offset, 12), model.saturate(im - offset, 12))
    return estimates


def make_slot(job):
    run, index, entry = job
    k_codes, kind = entry if isinstance(entry, tuple) else (entry, None)
    rng = random.Random(f"zfeq:{run}:{index}")

    # configuration
    codes = rng.sample(range(16), k_codes)
    if kind in ("strong", "in_phase") and 0 not in codes:
        codes[0] = 0
    if kind == "singular":
        codes[1] = codes[0]
        codes[2] = codes[0]
    code_sel = 0
    for k in range(8):
        code = codes[k] if k < k_codes else rng.randrange(16)
        code_sel |= code << (4 * k)
    scramble = rng.getrandbits(16)

    # estimates and samples
    if kind in ("strong", "in_phase"):
        scramble = rng.choice((0x0000, 0xFFFF))
        estimates = [[aligned_taps(rng, codes[k], scramble) for b in range(2)] for k in range(k_codes)]
        samples = strong_samples(rng, k_codes, codes, scramble, estimates, kind == "in_phase")
    elif kind == "singular":
        estimates = singular_taps(rng, k_codes)
        samples = [tuple(quantize(complex(rng.gauss(0.0, SINGULAR_SAMPLE_SIGMA), rng.gauss(0.0, SINGULAR_SAMPLE_SIGMA)))
                         for b in range(2)) for n in range(model.SLOT_CHIPS)]
    else:
        estimates, samples = matched_slot(rng, run, index, k_codes, codes, scramble)
    values = [v for chip in samples for pair in chip for v in pair]
    rms = math.sqrt(sum(v * v for v in values) / len(values))
    peak = max(abs(v) for v in values)

    # reference model, in steps so that the diagonals can be reported
    resp = model.build_responses(k_codes, codes, scramble, estimates)
    diag, band, rhs = model.factorize(k_codes, model.generate_rows(k_codes, resp, samples))
    words = model.soft_symbols(k_codes, model.back_substitute(k_codes, diag, band, rhs))
    soft = []
    for word in words:
        for shift in (36, 24, 12, 0):
            soft.append(model.to_signed((word >> shift) & 0xFFF, 12))
    soft_rms = math.sqrt(sum(v * v for v in soft) / len(soft))
    saturated = sum(1 for v in soft if abs(v) >= 2047)

    # file image
    image = {0: k_codes, 1: code_sel, 2: scramble, 3: 32 * k_codes}
    position = ESTIMATE_BASE
    for k in range(k_codes):
        for b in range(2):
            for t in range(model.TAPS):
                image[position] = model.pack_estimate(estimates[k][b][t])
                position += 1
    for n, (branch0, branch1) in enumerate(samples):
        image[SAMPLE_BASE + n] = model.pack_sample(branch0, branch1)
    for u, word in enumerate(words):
        image[EXPECTED_BASE + u] = word

    name = f"{run}_{index}.hex"
    summary = (f"// {run} slot {index}: K {k_codes}, CODE_SEL {code_sel:08x}, SCRAMBLE {scramble:04x}, "
               f"sample rms {rms:.0f} peak {peak}, soft symbol rms {soft_rms:.0f}")
    if kind:
        summary += f", {kind}: diagonals {min(diag)} to {max(diag)}, {saturated} of {len(soft)} soft values saturated"
    lines = [f"// generated by {COMMAND} from the reference model, do not edit", summary]
    previous = None
    for address in sorted(image):
        if previous is None or address != previous + 1:
            lines.append(f"@{address:03x}")
        lines.append(f"{image[address]:012x}")
        previous = address
    return name, "\n".join(lines) + "\n", (k_codes, rms, peak, soft_rms, saturated, min(diag), max(diag))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    jobs = [(run, index, k) for run in args.runs for index, k in enumerate(RUNS[run])]
    with Pool(args.jobs) as pool:
        results = pool.map(make_slot, jobs)

    for name, text, stats in results:
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
        k_codes, rms, peak, soft_rms, saturated, low, high = stats
        print(f"{name:16s} K {k_codes}  sample rms {rms:5.0f} peak {peak:5d}  "
              f"soft rms {soft_rms:5.0f} saturated {saturated}  diagonals {low} to {high}")


if __name__ == "__main__":
    main()
