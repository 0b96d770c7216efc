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
DELAY_PHASE_BOUND = 2.0

# tone of the fractional delay check, in cycles per sample, and its channel
TONE_CHANNEL = 1000
TONE_FREQUENCY = TONE_CHANNEL / 4096
TONE_AMPLITUDE = 2.6
TONE_PHASE = 0.7


def tone_codes(start, count):
    """2-bit codes of the test tone from sample start on, thresholds at -2, 0 and +2."""
    n = np.arange(start, start + count)
    x = TONE_AMPLITUDE * np.cos(2 * math.pi * TONE_FREQUENCY * n + TONE_PHASE)
    return (x >= -2).astype(np.int64) + (x >= 0) + (x >= 2)


def tone_channel(delay_int, delay_frac, width, shift=13):
    """Channel TONE_CHANNEL of window 1 for a delay, ahead of the shift's rounding."""
    window = tone_codes(4096 - delay_int, 4096) * 2 - 3
    z_re, z_im = model.fft_input(window, width)
    f_re, f_im = model.fft2048(z_re, z_im, width)
    x_re, x_im = model.real_split(f_re, f_im, width)
    y_re, y_im = model.rotate_rounded(x_re, x_im, 0, delay_frac >> 12, shift)
    half = 1 << (shift - 1)
    return complex(y_re[TONE_CHANNEL] - half, y_im[TONE_CHANNEL] - half)


def check_fractional_delay(width, delay_int=3200):
    """Phase of the tone channel against the ideal tone delayed by D + F / 2^32."""
    ok = True
    for delay, frac in ((delay_int, 0), (delay_int + 1, 0), (delay_int, 0x80000000),
                        (delay_int, 0xF0000000), (delay_int + 1, 0x40000000)):
        measured = np.angle(tone_channel(delay, frac, width))
        ideal = TONE_PHASE - 2 * math.pi * TONE_FREQUENCY * (delay + frac / 2.0 ** 32)
        error = (math.degrees(measured - ideal) + 180.0) % 360.0 - 180.0
        if abs(error) > DELAY_PHASE_BOUND:
            print("check_model: delay %d + 0x%08x turns channel %d %.1f degrees from the delayed tone"
                  % (delay, frac, TONE_CHANNEL, error))
            ok = False
    return ok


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

    if not check_fractional_delay(width):
        ok = False
    return ok


def main():
    width = int(sys.argv[1]) if len(sys.argv) > 1 else 10
    ok = check(width)
    print("check_model: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
