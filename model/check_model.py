#!/usr/bin/env python3
"""Self-check of the reference model against numpy's floating-point transforms."""

import math
import sys

import numpy as np

import sdu_model as model

# bounds in output LSB, a few times the rounding error of eleven stages
FFT_BOUND = 5.0
SPLIT_BOUND = 7.0
ROTATE_BOUND = 0.02


def check(width, seed=1, trials=4):
    rng = np.random.default_rng(seed)
    scale = 1 << (width - 3)
    ok = True
    for trial in range(trials):
        window = rng.integers(0, 4, 4096) * 2 - 3
        z_re, z_im = model.fft_input(window, width)

        # complex FFT against numpy
        f_re, f_im = model.fft2048(z_re, z_im, width)
        reference = np.fft.fft(z_re + 1j * z_im) / 2048
        error = max(np.max(np.abs(f_re - reference.real)), np.max(np.abs(f_im - reference.imag)))
        if error > FFT_BOUND:
            print("check_model: FFT error %.2f LSB over %.1f (trial %d)" % (error, FFT_BOUND, trial))
            ok = False

        # real split against numpy's real FFT
        x_re, x_im = model.real_split(f_re, f_im, width)
        reference = np.fft.rfft(window * scale)[:2048] / 2048
        error = max(np.max(np.abs(x_re - reference.real)), np.max(np.abs(x_im - reference.imag)))
        if error > SPLIT_BOUND:
            print("check_model: real split error %.2f LSB over %.1f (trial %d)"
                  % (error, SPLIT_BOUND, trial))
            ok = False

    # phasor table against exp(j 2 pi phi)
    worst = 0.0
    for p in range(1024):
        cos, sin = model.phasor(p << 22)
        angle = 2 * math.pi * (p + 0.5) / 1024
        worst = max(worst, abs(cos / 511 - math.cos(angle)), abs(sin / 511 - math.sin(angle)))
    if worst > ROTATE_BOUND:
        print("check_model: phasor error %.4f over %.4f" % (worst, ROTATE_BOUND))
        ok = False

    # a known DC case: +3 everywhere gives X[0] = 768 + 768j before saturation
    counter = model.SatCounter()
    words = model.frame_spectrum(np.full(4096, 3), 0, 0, 0, width, counter)
    if counter.counts.get("split", 0) == 0 or words[0] & 0xFF != 0x77:
        print("check_model: DC saturation case gives %04x" % words[0])
        ok = False

    # and -3 everywhere saturates to -7 - 7j, since code 1000 is never sent
    words = model.frame_spectrum(np.full(4096, -3), 0, 0, 0, width)
    if words[0] & 0xFF != 0x99:
        print("check_model: negative DC saturation case gives %04x" % words[0])
        ok = False
    return ok


def main():
    width = int(sys.argv[1]) if len(sys.argv) > 1 else 10
    ok = check(width)
    print("check_model: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
