# ----------------------------------------------------------------------
# top.py    Reference model of the whole block
# ----------------------------------------------------------------------

from ddc import ddc
from rrc import rrc
from timing import timing
from sync import sync
from backend import backend

# Counter registers and the sync events that they count
EVENT_COUNTERS = {
    "FRAMES":   "acquired",
    "MISSED":   "missed",
    "LOCKLOSS": "lock_lost",
    "PREMISS":  "preamble_miss",
    "GAPS":     "gap",
}

FLAG_BITS = 0xF << 60


def top(cfg, adc, trace=None):
    """Output beats for a list of (valid, d0, d1) ADC cycles from reset"""
    samples = ddc(cfg, adc)
    filtered = rrc(cfg, samples)
    symbols = timing(cfg, filtered)
    events = sync(cfg, symbols)
    beats = backend(cfg, events)
    if trace is not None:
        trace["ddc"] = samples
        trace["rrc"] = filtered
        trace["timing"] = symbols
        trace["sync"] = events
    return beats


def counters(events, beats):
    """Counter register values after the run"""
    counts = {name: 0 for name in EVENT_COUNTERS}
    for event in events:
        if event.get("kind") != "event":
            continue
        for name, kind in EVENT_COUNTERS.items():
            if event["name"] == kind:
                counts[name] += 1
    counts["REFUSED"] = sum(1 for event in events
                            if event.get("kind") == "event" and event.get("refused"))
    counts["SYMBOLS"] = len(beats)
    counts["FLAGGED"] = sum(1 for beat in beats if beat["tdata"] & FLAG_BITS)
    return counts
