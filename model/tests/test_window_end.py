import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_cases  # noqa: E402
from brx import corr, gfsk, top  # noqa: E402

MARKER = gen_cases.MIN_LEAD_IN
CHANNELS = range(0, 64, 2)
OFFSET_LIMIT_HZ = 300.0

# With this seed a window ending at d = 5,333 also gets bit 255 of channel 18
# wrong, besides every stamp.
SEED = 146

# ARRIVALS IN BITS AFTER THE MARKER
LAST_ARRIVAL = 24.0                 # sync ends at bit 64, the window's end
EARLIER_ARRIVALS = (12.0, 23.5)

# Arrivals 12 and 11.5 bits apart are 48 and 46 resampler instants apart, so
# their sync ends sit at the same point between two instants, and the integer
# release counts move a stamp by at most one input sample. Noise can still
# level the scores of two neighbouring instants and move a single burst's
# stamp by an instant (about 21 samples), so the medians are compared.
MEDIAN_TOLERANCE = 1.0

# The former window end, one instant before a sync ending at bit 64 peaks.
OLD_WINDOW_HIGH = 5333

PEAK_SPAN = 8                       # instants searched either side of a descriptor


def arrival_case(offset_bits):
    rng = np.random.default_rng(SEED)
    bursts = []
    for chan in CHANNELS:
        foff = rng.uniform(-OFFSET_LIMIT_HZ, OFFSET_LIMIT_HZ)
        bursts.append(gen_cases.make_burst(rng, chan, MARKER, offset_bits, 0, foff))
    count = gen_cases.case_length(bursts)
    case = gen_cases.Case(f"{offset_bits} bits", count, [MARKER], bursts,
                          gen_cases.QUIET_NOISE, SEED)
    return gen_cases.synthesize(case)


def evaluate(case, fe_out):
    reports, _ = top.back(fe_out, case.slot_flags)
    descriptors, status = corr.correlate(fe_out, top.marker_counts(case.slot_flags), detail=True)
    return {"case": case, "reports": reports, "descriptors": descriptors,
            "trace": status["trace"]}


@pytest.fixture(scope="module")
def fronts():
    outcome = {}
    for offset in (LAST_ARRIVAL,) + EARLIER_ARRIVALS:
        case = arrival_case(offset)
        outcome[offset] = (case, top.front(case.i_samples, case.q_samples))
    return outcome


@pytest.fixture(scope="module")
def results(fronts):
    return {offset: evaluate(*front) for offset, front in fronts.items()}


# CHECKS
def matched_bursts(result):
    case = result["case"]
    matched = gen_cases.match_reports(case, result["reports"])
    assert None not in matched, f"{case.name}: a report matches no burst"
    assert sorted(burst.chan for burst in matched) == list(CHANNELS), \
        f"{case.name}: not every burst is reported once"
    return matched


def stamp_errors(result):
    case = result["case"]
    return [report.stamp - gen_cases.stamp_of(case, burst)
            for report, burst in zip(result["reports"], matched_bursts(result))]


def stamp_fault(result, reference):
    last = float(np.median(stamp_errors(result)))
    earlier = float(np.median(stamp_errors(reference)))
    if abs(last - earlier) > MEDIAN_TOLERANCE:
        return (f"median stamp error {last:+.2f} samples at {result['case'].name}, "
                f"{earlier:+.2f} at {reference['case'].name}")
    return None


# The correlator keeps the first of equal scores, and so does argmax.
def peak_faults(result):
    faults = []
    for descriptor in result["descriptors"]:
        first = descriptor.instant - PEAK_SPAN
        scores = [int(result["trace"][j][0][descriptor.chan])
                  for j in range(first, descriptor.instant + PEAK_SPAN + 1)]
        peak = first + int(np.argmax(scores))
        if peak != descriptor.instant:
            faults.append(f"channel {descriptor.chan}: descriptor at instant "
                          f"{descriptor.instant}, score peaks at {peak}")
    return faults


def bit_faults(result, first=0):
    faults = []
    for report, burst in zip(result["reports"], matched_bursts(result)):
        wrong = np.flatnonzero(np.array(report.bits[first:]) != burst.bits[first:]) + first
        if wrong.size:
            faults.append(f"channel {burst.chan}: bits {wrong.tolist()}")
    return faults


# WINDOW END
@pytest.mark.parametrize("reference", EARLIER_ARRIVALS)
def test_stamp_error_as_earlier_arrival(results, reference):
    assert stamp_fault(results[LAST_ARRIVAL], results[reference]) is None


def test_descriptor_at_score_peak(results):
    assert peak_faults(results[LAST_ARRIVAL]) == []


# Every channel starts from reset, so bits before the peak are written at the
# reset phase 0. Here every peak falls at a phase 0 instant, so all 256 bits
# are written at the burst's own phase and can be compared.
def test_all_bits_detected(results):
    result = results[LAST_ARRIVAL]
    phases = {descriptor.chan: descriptor.instant % 4 for descriptor in result["descriptors"]}
    assert set(phases.values()) == {0}, f"peaks off the reset phase: {phases}"
    assert bit_faults(result) == []


def test_old_window_end_rejected(fronts, monkeypatch):
    monkeypatch.setattr(corr, "WINDOW_HIGH", OLD_WINDOW_HIGH)
    last = evaluate(*fronts[LAST_ARRIVAL])
    reference = evaluate(*fronts[EARLIER_ARRIVALS[0]])
    assert stamp_fault(last, reference) is not None
    assert len(peak_faults(last)) == len(CHANNELS)
    assert bit_faults(last, gfsk.SYNC_END) != []
