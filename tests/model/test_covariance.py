# ===========================================================================
# test_covariance.py  Covariance averaging learns small steady terms
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import fde_model


# ---------------------------------------------------------------------------
# Update rules
# ---------------------------------------------------------------------------

def dithered_average(target, shift, updates):
    """Model's update: truncation after a dither below one LSB of the shift."""
    state = fde_model.LFSR_SEED
    value = 0
    history = []
    for _ in range(updates):
        dither = state & ((1 << shift) - 1)
        state = fde_model.lfsr_step(state)
        value = value + ((target - value + dither) >> shift)
        history.append(value)
    return history


def rounded_average(target, shift, updates):
    """Plain rounding without dither, as the first plan had it."""
    value = 0
    history = []
    for _ in range(updates):
        value = value + fde_model.rshift_round(target - value, shift)
        history.append(value)
    return history


def mean_after(history, settle):
    tail = history[settle:]
    return sum(tail) / len(tail)


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def test_small_term_is_learned():
    # an 8-LSB cross term with nu = 6, the case of the second plan review
    history = dithered_average(8, 6, 20000)
    assert abs(mean_after(history, 2000) - 8.0) < 0.5


def test_rounding_alone_misses_small_term():
    # negative control: without dither the same term is never learned
    history = rounded_average(8, 6, 20000)
    assert mean_after(history, 2000) < 1.0


def test_negative_term_is_learned():
    history = dithered_average(-5, 7, 40000)
    assert abs(mean_after(history, 4000) + 5.0) < 0.5


def test_lfsr_period():
    state = fde_model.LFSR_SEED
    seen = set()
    while state not in seen:
        seen.add(state)
        state = fde_model.lfsr_step(state)
    assert len(seen) == 65535


if __name__ == '__main__':
    failed = 0
    tests = [name for name in dir() if name.startswith('test_')]
    for name in tests:
        try:
            globals()[name]()
            print('PASS', name)
        except AssertionError:
            failed += 1
            print('FAIL', name)
    print('{} passed, {} failed'.format(len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
