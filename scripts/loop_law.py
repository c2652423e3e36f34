#!/usr/bin/env python3
# ============================================================================
# loop_law.py  What the written loop law of the interface specification leaves
# ============================================================================
# An analysis of the loop law of the interface specification, section 8.3, as
# written: arithmetic right shifts that truncate toward minus infinity, whole-
# sample offsets with a hysteresis of 48, and the angle measurement of section
# 8.2 bit for bit. It is not a test of the block: it reads no RTL and no model,
# and its figures back the ranges that section 8.3 states (run loop-1).
#
# Timing loop: the window of symbol n starts d(n) samples after the symbol
# body (d > 0: late). The pilot bins of the window turn by d/32 turn per pilot
# step, so Cf = A exp(j 2 pi d / 32), and its angle e is measured as in 8.2.
# Window n uses the offset that the update of group n - k(n) left, k from 1 to
# 3, fixed or drawn afresh for every symbol (never older than the window
# before used). Cases: every kp_t and ki_t from 1 to 15, start errors from -15
# to +15 samples, symbol starts at eighths of a sample.
#
# Frequency loop: window n has the residual frequency r(n) (2^-32 turn per
# sample); the angle of Ct is 548 r(n) + 255.5 (r(n) - r(n-1)) in 2^-32 turn,
# measured as in 8.2. The correction f_corr_new - f_corr is added to the
# reference for window n + k. Cases: every kp_f from 2 and ki_f from 1 to 15
# but (2, 1), start residuals from -20 to +20 angle steps (2^-16 turn) per
# symbol in quarters of a step.
#
# Usage: loop_law.py [--symbols N] [--seed S]   (6000 symbols and seed 1 by default)
# The run prints tables; it exits 1 if a case could not be judged (a case is
# judged on the last quarter of its symbols).
# ============================================================================
import argparse
import math
import sys

import numpy as np

ATAN = [int(math.floor(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi) + 0.5)) for i in range(12)]


def angle(x, y):
    """Section 8.2, vectorized: x, y int64 arrays (40-bit values)."""
    x = x.astype(np.int64).copy()
    y = y.astype(np.int64).copy()
    lo, hi = -(1 << 15), (1 << 15) - 1
    for k in range(25):
        fits = (x >> k >= lo) & (x >> k <= hi) & (y >> k >= lo) & (y >> k <= hi)
        if k == 0:
            shift = np.where(fits, 0, -1)
        else:
            shift = np.where((shift < 0) & fits, k, shift)
    if (shift < 0).any():
        raise SystemExit("angle: a correlation did not fit 16 bits after 24 shifts")
    x >>= shift
    y >>= shift
    neg = x < 0
    x = np.where(neg, -x, x)
    y = np.where(neg, -y, y)
    z = np.where(neg, 0x8000, 0)

    def s18(v):
        v = v & 0x3FFFF
        return np.where(v >= 1 << 17, v - (1 << 18), v)

    x, y = s18(x), s18(y)
    for i in range(12):
        up = y >= 0
        nx = np.where(up, x + (y >> i), x - (y >> i))
        ny = np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + ATAN[i], z - ATAN[i])
        x, y = s18(nx), s18(ny)
    z &= 0xFFFF
    return np.where(z >= 0x8000, z - 0x10000, z)


def measured(turns, amplitude=float(1 << 34)):
    """Angle (2^-16 turn) of a correlation amplitude * exp(j 2 pi turns)."""
    x = np.rint(amplitude * np.cos(2 * np.pi * turns)).astype(np.int64)
    y = np.rint(amplitude * np.sin(2 * np.pi * turns)).astype(np.int64)
    return angle(x, y)


def s32(v):
    v = v & 0xFFFFFFFF
    return np.where(v >= 1 << 31, v - (1 << 32), v)


def delays(mode, n_symbols, lanes, rng):
    """Index of the update that each window uses: j(n) = max(j(n-1), n - k(n))."""
    if mode == "random":
        k = rng.integers(1, 4, size=(n_symbols, lanes))
    else:
        k = np.full((n_symbols, lanes), int(mode))
    j = np.empty((n_symbols, lanes), dtype=np.int64)
    last = np.full(lanes, -10, dtype=np.int64)
    for n in range(n_symbols):
        last = np.maximum(last, n - k[n])
        j[n] = last
    return j


# ----------------------------------------------------------------------------
# Timing loop
# ----------------------------------------------------------------------------
def timing(n_symbols, mode, rng, ideal):
    kp, ki, start, frac = np.meshgrid(np.arange(1, 16), np.arange(1, 16), np.arange(-15, 16),
                                      np.arange(8) / 8.0, indexing="ij")
    kp, ki, start, frac = (a.ravel() for a in (kp, ki, start, frac))
    lanes = kp.size
    body = 100.0 + frac                        # symbol body start (samples)
    o0 = (100 + start).astype(np.int64)        # configured offset
    offset_pred = o0 * 64
    # Table of e against the error d = o - body for o from 40 to 160.
    grid = np.arange(40, 161)
    table = {}
    for f in np.unique(frac):
        d = grid - (100.0 + f)
        wrapped = (d / 32.0 + 0.5) % 1.0 - 0.5
        e = np.rint(2048.0 * d).astype(np.int64) if ideal else measured(wrapped)
        if ideal:
            e = ((e + 32768) & 0xFFFF) - 32768
        table[f] = e
    etab = np.stack([table[f] for f in frac])  # lanes x grid
    fidx = np.arange(lanes)
    j = delays(mode, n_symbols, lanes, rng)
    hist = np.empty((n_symbols + 1, lanes), dtype=np.int64)  # hist[m+1]: o after update m
    hist[0] = o0
    o = o0.copy()
    t_integ = np.zeros(lanes, dtype=np.int64)
    err = np.empty((n_symbols, lanes))
    used = np.empty((n_symbols, lanes), dtype=np.int64)
    for n in range(n_symbols):
        ow = hist[np.maximum(j[n], -1) + 1, fidx]
        used[n] = ow
        err[n] = ow - body
        idx = np.clip(ow - 40, 0, grid.size - 1)
        if ((ow < 40) | (ow > 160)).any():
            raise SystemExit("timing: an offset left the table")
        e = etab[fidx, idx]
        T = -(e >> 5)
        t_integ = s32(t_integ + (T >> ki))
        t_corr = s32(t_integ + (T >> kp))
        x = offset_pred + t_corr
        move = np.abs(x - o * 64) >= 48
        o = np.where(move, np.clip((x + 32) >> 6, 0, 1023), o)
        hist[n + 1] = o
    tail = slice(3 * n_symbols // 4, n_symbols)
    worst = np.abs(err[tail]).max(axis=0)
    span = used[tail].max(axis=0) - used[tail].min(axis=0)
    early_left = np.maximum(-err[tail].min(axis=0), 0.0)
    rate = (np.diff(used[tail], axis=0) != 0).mean(axis=0)
    return kp, ki, start, worst, span, early_left, rate


# ----------------------------------------------------------------------------
# Frequency loop
# ----------------------------------------------------------------------------
def frequency(n_symbols, mode, rng):
    kp, ki, start, frac = np.meshgrid(np.arange(2, 16), np.arange(1, 16), np.arange(-20, 21),
                                      np.arange(4) / 4.0, indexing="ij")
    keep = ~((kp == 2) & (ki == 1))            # outside the range of section 8.3
    kp, ki, start, frac = (a[keep].ravel() for a in (kp, ki, start, frac))
    lanes = kp.size
    step = 65536.0 / 548.0                     # r of one angle step per symbol
    r0 = (start + frac) * step                 # residual before any correction
    j = delays(mode, n_symbols, lanes, rng)
    fidx = np.arange(lanes)
    ref = np.zeros((n_symbols + 1, lanes))     # ref[m+1]: reference after update m
    f_integ = np.zeros(lanes, dtype=np.int64)
    f_corr = np.zeros(lanes, dtype=np.int64)
    reference = np.zeros(lanes)
    r_prev = None
    res = np.empty((n_symbols, lanes))
    angles = np.empty((n_symbols, lanes), dtype=np.int64)
    integ = np.empty((n_symbols, lanes), dtype=np.int64)
    for n in range(n_symbols):
        r = r0 - ref[np.maximum(j[n], -1) + 1, fidx]
        res[n] = r
        if r_prev is None:
            ref[n + 1] = reference             # the first window has no Ct
            r_prev = r
            angles[n] = 0
            integ[n] = 0
            continue
        phase = (548.0 * r + 255.5 * (r - r_prev)) / 2.0 ** 32
        e = measured((phase + 0.5) % 1.0 - 0.5)
        angles[n] = e
        E = s32(e << 7)
        f_integ = s32(f_integ + (E >> ki))
        integ[n] = f_integ
        f_new = s32(f_integ + (E >> kp))
        reference = reference + (f_new - f_corr)
        f_corr = f_new
        ref[n + 1] = reference
        r_prev = r
    tail = slice(3 * n_symbols // 4, n_symbols)
    still = integ[tail].max(axis=0) != integ[tail].min(axis=0)
    return kp, ki, start, res[tail], angles[tail], still


def worked(kp_t, ki_t, offset_pred, body, k, n_symbols):
    """One aircraft, fixed k: the offset o(a) after each update."""
    o = (offset_pred + 32) >> 6
    after = [o]
    t_integ = 0
    out = []
    for n in range(n_symbols):
        d = after[max(n - k, -1) + 1] - body
        e = int(measured(np.array([(d / 32.0 + 0.5) % 1.0 - 0.5]))[0])
        T = -(e >> 5)
        t_integ += T >> ki_t
        x = offset_pred + t_integ + (T >> kp_t)
        if abs(x - o * 64) >= 48:
            o = min(max((x + 32) >> 6, 0), 1023)
        after.append(o)
        out.append(o)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print(f"loop_law: {args.symbols} symbols a case, judged on the last quarter, seed {args.seed}")

    print("\n== Worked cases: o(a) after each update, symbol body at sample 36")
    print("kp_t 1, ki_t 7, offset_pred 35 x 64, k = 1, 60 symbols:")
    print("  " + " ".join(str(o) for o in worked(1, 7, 35 * 64, 36.0, 1, 60)))
    print("kp_t 2, ki_t 1, offset_pred 33 x 64, k = 2, 70 symbols:")
    print("  " + " ".join(str(o) for o in worked(2, 1, 33 * 64, 36.0, 2, 70)))

    print("\n== Timing loop, over start errors -15..15 samples in eighths; rows ki_t, columns kp_t")
    print("   |d|: largest error (samples) in the last quarter")
    print("   span: largest o(a) max - min in the last quarter (samples)")
    print("   moves: largest share of the last quarter's symbols on which the window moved")

    def table(title, kp, ki, value, fmt):
        print(f"  {title}")
        print("  ki\\kp " + " ".join(f"{p:>5}" for p in range(1, 16)))
        for i in range(1, 16):
            cells = [fmt(value[(kp == p) & (ki == i)].max()) for p in range(1, 16)]
            print(f"  {i:>5} " + " ".join(cells))

    for ideal in (False, True):
        for mode in ("1", "2", "3", "random"):
            kp, ki, start, worst, span, early, rate = timing(args.symbols, mode, rng, ideal)
            label = "e = 2048 d exactly" if ideal else "e measured as in 8.2"
            print(f"\n-- k = {mode}, {label}")
            table("|d|", kp, ki, worst, lambda v: f"{v:5.2f}")
            table("span", kp, ki, span, lambda v: f"{v:5d}")
            table("moves", kp, ki, rate, lambda v: f"{v:5.2f}")
            for i in range(1, 16):
                sel = ki == i
                print(f"  ki_t {i:>2}: largest early error left {early[sel].max():5.2f},"
                      f" largest |d| {worst[sel].max():5.2f},"
                      f" offset still moving in {(span[sel] > 0).sum()} of {sel.sum()} cases")

    print("\n== Frequency loop: residual phase step per symbol left, in angle steps"
          " (2^-16 turn), over the last quarter")
    for mode in ("1", "2", "3", "random"):
        kp, ki, start, res, angles, still = frequency(args.symbols, mode, rng)
        steps = res * 548.0 / 65536.0
        print(f"\n-- k = {mode}; per ki_f over kp_f 2..15 and start residuals of -20..20 steps:"
              f" range of 548 r / 2^16 and of e in the last quarter")
        for i in range(1, 16):
            sel = ki == i
            s, a = steps[:, sel], angles[:, sel]
            rest = ~still[sel]
            diverged = np.abs(s).max() > 100
            at_rest = (f"; at rest in {rest.sum()} of {sel.sum()}, from {s[:, rest].min():7.2f}"
                       f" to {s[:, rest].max():7.2f}") if rest.any() else f"; at rest in 0 of {sel.sum()}"
            print(f"  ki_f {i:>2}: 548r/2^16 from {s.min():8.2f} to {s.max():8.2f},"
                  f" e from {a.min():5d} to {a.max():5d}{at_rest}{'  DIVERGED' if diverged else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
