"""Bit-exact model of the synchronization correlator (brx_corr)."""

from dataclasses import dataclass, field

import numpy as np

NCHAN = 64
HISTORY = 128
RING = 384
SPAN = 96

SYNC = (0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1)
FIRST_DUE = 160
LATENCY_D = 384
WINDOW_LOW = 3000
WINDOW_HIGH = 5354
SYNC_SUM = 54
FOFF_SCALE = 85
BIG_SAMPLE = 6
STALE_AGE = RING - 16
QUEUE_DEPTH = 64
FIRST_MONITORED = 11

# Weight of the history sample of age a, ages 0 .. 95.
WEIGHTS = np.array([1 if SYNC[23 - a // 4] else -1 for a in range(SPAN)], dtype=np.int64)


@dataclass
class Burst:
    chan: int
    start: int
    stamp: int
    foff: int
    quality: int
    instant: int
    samples: list = field(default_factory=list)


def due_count(j):
    return (125 * j) // 6 + FIRST_DUE


def history_sample(freq):
    freq = np.asarray(freq, dtype=np.int64)
    return np.clip((freq + 8) >> 4, -8, 7)


def slot_distance(t_count, markers):
    """Distance d of input count T from its slot marker, modulo 2^16."""
    done = [m for m in markers if m <= t_count + LATENCY_D]
    last = done[-1] & 0xFFFF if done else 0
    previous = done[-2] & 0xFFFF if len(done) > 1 else 0
    t16 = t_count & 0xFFFF
    marker = last if ((t16 - last) & 0xFFFF) < 0x8000 else previous
    return (t16 - marker) & 0xFFFF


def foff_estimate(total):
    return np.clip(((total - SYNC_SUM) * FOFF_SCALE + 512) >> 10, -32, 31)


def bit_sample(sum4, foff):
    return np.clip((2 * sum4 - foff + 2) >> 2, -8, 7)


def quality_of(peak):
    return int(min((peak + 2) >> 2, 31))


def instant_values(fe_out):
    """fe_freq rows in instant order, from an array or front_end's list."""
    if len(fe_out) and isinstance(fe_out[0], tuple):
        rows = sorted(fe_out, key=lambda item: item[1])
        return np.array([row[2] for row in rows], dtype=np.int64)
    return np.asarray(fe_out, dtype=np.int64).reshape(-1, NCHAN)


def scores(window):
    """score, S and sum4 of every channel; window is (64, 96), age 0 first."""
    signs = np.sign(window)
    big = (np.abs(window) >= BIG_SAMPLE).astype(np.int64)
    score = (signs * WEIGHTS).sum(axis=1) - big.sum(axis=1)
    return score, window.sum(axis=1), window[:, :4].sum(axis=1)


def correlate(fe_out, markers, threshold=48, chan_mask=(1 << 64) - 1, accept_cycles=None,
              detail=False):
    """Descriptors in queue order and the unit's status.

    fe_out holds fe_freq of all 64 channels for instants 0, 1, 2, ... (an
    array of shape (instants, 64) or front_end's list). markers are the input
    counts of the accepted slot markers. Every instant given is taken as
    released. Each descriptor carries the 256 slot-buffer samples of its
    burst as they stand at the push. The queue counters assume a detector
    that keeps up. With accept_cycles (cycle of every accepted sample, in
    order) the status also holds the latency readings.
    """
    values = instant_values(fe_out)
    markers = sorted(int(m) for m in markers)
    threshold = int(threshold) & 0xFF
    mask = np.array([(int(chan_mask) >> c) & 1 for c in range(NCHAN)], dtype=bool)

    history = np.zeros((NCHAN, HISTORY), dtype=np.int64)
    ring = np.zeros((NCHAN, RING), dtype=np.int64)
    phase = np.zeros(NCHAN, dtype=np.int64)
    foff = np.zeros(NCHAN, dtype=np.int64)
    pending = np.zeros(NCHAN, dtype=bool)
    start = np.zeros(NCHAN, dtype=np.int64)
    stamp = np.zeros(NCHAN, dtype=np.int64)
    peak = np.zeros(NCHAN, dtype=np.int64)
    peak_instant = np.zeros(NCHAN, dtype=np.int64)

    bursts = []
    trace = []
    for j in range(values.shape[0]):
        history[:, j % HISTORY] = history_sample(values[j])
        jm = j % HISTORY
        g = (j // 4) % RING
        t_count = due_count(j) - LATENCY_D
        distance = slot_distance(t_count, markers)
        in_window = WINDOW_LOW <= distance <= WINDOW_HIGH

        ages = (jm - np.arange(SPAN)) % HISTORY
        score, total, sum4 = scores(history[:, ages])
        estimate = foff_estimate(total)

        for c in range(NCHAN):
            # push
            if jm % 4 == 0 and pending[c] and g == (start[c] + 256) % RING:
                entries = [(start[c] + i) % RING for i in range(256)]
                bursts.append(Burst(c, int(start[c]), int(stamp[c]), int(foff[c]),
                                    quality_of(peak[c]), int(peak_instant[c]),
                                    [int(ring[c, e]) for e in entries]))
                pending[c] = False

            # peak
            if (in_window and mask[c] and score[c] >= threshold
                    and (not pending[c] or score[c] > peak[c])):
                phase[c] = jm % 4
                foff[c] = estimate[c]
                start[c] = (g - 39) % RING
                stamp[c] = distance & 0x7FFF
                peak[c] = score[c]
                peak_instant[c] = j
                pending[c] = True

            # slot write
            if jm % 4 == phase[c]:
                ring[c, g] = bit_sample(sum4[c], foff[c])

        if detail:
            trace.append((score.copy(), total.copy(), sum4.copy()))

    status = {"queue_drop_count": 0, "queue_stale_count": 0}
    status.update(latency_readings(values.shape[0], accept_cycles))
    if detail:
        status["trace"] = trace
        status["ring"] = ring
    return bursts, status


def latency_readings(instants, accept_cycles):
    """latency_max and latency_min after releasing the given instants."""
    high, low = 0, 0xFFFF
    if accept_cycles is not None:
        for j in range(FIRST_MONITORED, instants):
            due = due_count(j)
            if due > len(accept_cycles):
                break
            release = accept_cycles[due - 1] + 1
            begin = accept_cycles[due - LATENCY_D - 1]
            reading = (release - begin) & 0xFFFF
            high = max(high, reading)
            low = min(low, reading)
    return {"latency_max": high, "latency_min": low}
