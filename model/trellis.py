# Twelve-phase 4-state trellis decoder

from .signal import BROADCAST, PHASES, subset_level

SURVIVOR_ENTRIES = 16
SURVIVOR_MASK = (1 << (2 * SURVIVOR_ENTRIES)) - 1
METRIC_MASK = (1 << 12) - 1
SYMBOL_MODULUS = 2048
EARLY_WINDOW = 24
REORDER_ENTRIES = 12


class PhaseState:
    """Path metric word of one phase: metrics, survivors and last-step record."""

    def __init__(self):
        self.metrics = [0, 0, 0, 0]
        self.survivors = [0, 0, 0, 0]
        self.final_z2 = 0
        self.last_symbol = 0
        self.valid = False


def branch_metrics(y):
    """Metric and Z2 of each subset (Z1, Z0), indexed 2 Z1 + Z0."""
    metrics = []
    upper = []
    for subset in range(4):
        v0 = 128 * (2 * subset - 7)
        v1 = v0 + 1024
        d0 = abs(y - v0)
        d1 = abs(y - v1)
        metrics.append(min(d0, d1) >> 4)
        upper.append(1 if d1 < d0 else 0)
    return metrics, upper


class TrellisDecoder:
    """Decoder state of one channel."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.phases = [PhaseState() for _ in range(PHASES)]
        self.dropped = None

    def step(self, phase, symbol, y):
        """One ACS step, returning the early write and the output {X2, X1}.

        The early write is (symbol number, level) of the history entry to
        correct, or None when the entry is too old or the record invalid. An
        early decision left out for its age is kept in dropped.
        """
        state = self.phases[phase]
        bm, z2 = branch_metrics(y)

        new_metrics = [0, 0, 0, 0]
        new_survivors = [0, 0, 0, 0]
        selects = [0, 0, 0, 0]
        for n in range(4):
            n1, n0 = n >> 1, n & 1
            candidates = []
            for s0 in (0, 1):
                subset = 2 * (n1 ^ s0) + s0
                candidates.append(state.metrics[2 * n0 + s0] + bm[subset])
            sel = 1 if candidates[1] < candidates[0] else 0
            subset = 2 * (n1 ^ sel) + sel
            selects[n] = sel
            new_metrics[n] = candidates[sel]
            entry = (z2[subset] << 1) | (subset >> 1)
            previous = state.survivors[2 * n0 + sel]
            new_survivors[n] = ((previous << 2) & SURVIVOR_MASK) | entry

        # normalize and pick the best state, lowest index on a tie
        least = min(new_metrics)
        new_metrics = [metric - least for metric in new_metrics]
        assert max(new_metrics) <= METRIC_MASK
        best = new_metrics.index(0)

        # trace back one step for the early decision
        early = None
        self.dropped = None
        if state.valid:
            entry = (new_survivors[best] >> 2) & 3
            e_z2, e_y1 = entry >> 1, entry & 1
            n0 = best & 1
            decision = (state.last_symbol, subset_level(e_z2, e_y1, n0 ^ e_y1))
            if (symbol - state.last_symbol) % SYMBOL_MODULUS < EARLY_WINDOW:
                early = decision
            else:
                self.dropped = decision

        # take the final decision and undo the precoder
        entry = (new_survivors[best] >> (2 * (SURVIVOR_ENTRIES - 1))) & 3
        f_z2, f_y1 = entry >> 1, entry & 1
        output = ((f_z2 ^ state.final_z2) << 1) | f_y1

        state.metrics = new_metrics
        state.survivors = new_survivors
        state.final_z2 = f_z2
        state.last_symbol = symbol
        state.valid = True
        return early, output


def final_lag(before, i):
    """Data symbols from the step at data symbol i of a data segment back to its final decision,
    where before is the format of the data segment ahead of it."""
    inside = PHASES * (SURVIVOR_ENTRIES - 1)
    if before != BROADCAST or i >= inside:
        return inside

    # a broadcast segment sync is 8 data symbols back for j < 8, 20 for the rest
    return 176 if i % PHASES < 8 else 188


class ReorderBuffer:
    """Twelve output symbols of one channel, by final-decision data symbol mod 12.

    Entries start unknown (None), since the memory is not swept.
    """

    def __init__(self):
        self.entries = [None] * REORDER_ENTRIES

    def exchange(self, final, symbol, leaving):
        """Write the symbol of data symbol final and return that of data symbol leaving."""
        out = symbol if final == leaving else self.entries[leaving % REORDER_ENTRIES]
        self.entries[final % REORDER_ENTRIES] = symbol
        return out
