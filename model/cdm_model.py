"""Reference model of the whole data path, from the eight streams' samples to
the soft symbols that leave the sym_* pins.

The symbols of a carrier depend on the cycle timing only through the
writer's slot when the carrier starts and when lock returns after an outage
(the lag test of a rewind).  Both are inputs here.
"""

import back
import front

DEFAULT_SETTINGS = {
    "antenna_enable": 0xF,
    "adapt_enable": 1,
    "replay_enable": 1,
    "mu_shift": 6,
    "carrier_kp_shift": 4,
    "carrier_ki_shift": 6,
    "timing_kp_shift": 5,
    "timing_ki_shift": 8,
    "lock_level": 0x10,
    "outage_level": 0x20,
}


def stream_results(samples):
    """Filter results of one segment: samples[s][k] is (I, Q) of sample index k."""

    def results(stream, slot):
        first = 2 * slot - 32
        last = 2 * slot + 1
        if first < 0 or last >= len(samples[stream]):
            return None
        return front.filter_window(samples[stream][first:last + 1])

    return results


def run(segments, settings=None, carriers=(0, 1)):
    """Symbols per carrier, in the order they leave the pins, and lost counts.

    segments is a list, one entry per capture (the first after reset, then
    one after each capture restart), of dictionaries with:
      samples     eight lists of (I, Q), sample index 0 first
      start       {carrier: writer's slot when the carrier starts}
      returns     {carrier: {slot: writer's slot when lock returns in that slot}};
                  a missing entry means live processing, two slots behind the writer
      last_slot   last slot processed (default: as far as the samples go)
    """
    settings = dict(DEFAULT_SETTINGS, **(settings or {}))
    symbols = {c: [] for c in carriers}
    lost = {c: 0 for c in carriers}
    models = {}
    for index, segment in enumerate(segments):
        results = stream_results(segment["samples"])
        last_slot = segment.get("last_slot", len(segment["samples"][0]) // 2)
        for c in carriers:
            if c not in segment.get("start", {}):
                continue
            table = segment.get("returns", {}).get(c, {})
            returns = (lambda slot, table=table: table.get(slot, slot + 2))
            model = models.get(c)
            if model is None:
                model = back.Carrier(c, results, settings, returns)
                models[c] = model
            else:
                model.results = results
                model.write_slot_at_return = returns
            model.run(segment["start"][c], last_slot, keep_fifo=index > 0)
            symbols[c] = list(model.committed)
            lost[c] = model.lost
    return symbols, lost
