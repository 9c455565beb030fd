"""Beat-level model of the sfs block."""

import bisect
from dataclasses import dataclass, replace

from model import combiner
from model import cov
from model import gain as gain_model
from model import solver

SLOT_CYCLES = 16
WORD_MASK = (1 << 32) - 1

# REGISTER MAP
ADDR_ID = 0x00
ADDR_CTRL = 0x04
ADDR_TONE_COUNT = 0x08
ADDR_AVG_COV = 0x0C
ADDR_AVG_COUP = 0x10
ADDR_LOADING = 0x14
ADDR_GAIN_MIN = 0x18
ADDR_GAIN_MAX = 0x1C
ADDR_GAIN_STEP = 0x20


@dataclass
class Config:
    ctrl: int = 0
    tone_count: int = 300
    avg_cov: int = 4
    avg_coup: int = 13
    loading: int = 6
    gain_min: int = 0x010
    gain_max: int = 0x400
    gain_step: int = 0x010

    @property
    def freeze_weights(self):
        return self.ctrl & 1

    @property
    def freeze_gain(self):
        return (self.ctrl >> 1) & 1


def clamp_field(value, low, high):
    return max(low, min(high, value))


def field_limit(name):
    """Write range of AVG_COV, AVG_COUP or LOADING, from the unit models."""
    if name == "avg_cov":
        return cov.AVG_COV_MIN, cov.AVG_COV_MAX
    if name == "avg_coup":
        return cov.AVG_COUP_MIN, cov.AVG_COUP_MAX
    return solver.LOADING_MIN, solver.LOADING_MAX


def write_register(config, addr, data):
    """Configuration after an AXI write of a whole word (read-only and unmapped ignored).
    The clamp compares the whole 32-bit value, so bits above a field push it to the top."""
    config = replace(config)
    data &= WORD_MASK
    if addr == ADDR_CTRL:
        config.ctrl = data & 0x3
    elif addr == ADDR_TONE_COUNT:
        config.tone_count = clamp_field(data, 1, 512)
    elif addr in (ADDR_AVG_COV, ADDR_AVG_COUP, ADDR_LOADING):
        name = {ADDR_AVG_COV: "avg_cov", ADDR_AVG_COUP: "avg_coup", ADDR_LOADING: "loading"}[addr]
        setattr(config, name, clamp_field(data, *field_limit(name)))
    elif addr == ADDR_GAIN_MIN:
        config.gain_min = clamp_field(data, 1, 0xFFF)
    elif addr == ADDR_GAIN_MAX:
        config.gain_max = min(data, 0xFFF)
    elif addr == ADDR_GAIN_STEP:
        config.gain_step = min(data, 0xFFF)
    return config


@dataclass
class IngressBeat:
    tone: int
    first: bool
    last: bool
    config: Config
    ends_before: bool          # a symbol ends before this beat


class Ingress:
    """Symbol boundaries as the ingress register sets them."""

    def __init__(self):
        self.have_beat = False
        self.previous_tone = 0
        self.previous_last = False
        self.position = 0
        self.symbol_config = Config()

    def accept(self, tone, config):
        first = (not self.have_beat) or self.previous_last or tone <= self.previous_tone
        ends_before = first and self.have_beat and not self.previous_last
        if first:
            self.symbol_config = replace(config)
            self.position = 1
        else:
            self.position += 1
        last = self.position == self.symbol_config.tone_count
        self.have_beat = True
        self.previous_tone = tone
        self.previous_last = last
        return IngressBeat(tone, first, last, self.symbol_config, ends_before)


@dataclass
class BeatResult:
    index: int
    time: int                  # core cycle of C0, from the first beat
    tone: int
    y: tuple
    unsure: bool               # weights in the window where the solver's write may or may not have landed
    first: bool
    last: bool
    weights: list              # the weight words the combiner applied
    gain: int                  # out_gain while the beat is offered
    config: Config


@dataclass
class SymbolEnd:
    beat: int                  # index of the beat that carries beat_last, or that the symbol ends before
    before: bool
    time: int                  # core cycle at which out_gain shows the new G
    gain: int
    residual: int
    tones: list                # tone residuals (exponent, mantissa), None where a tone does not count


class Block:
    """The block from ingress to egress, one beat at a time, with out_ready held high."""

    def __init__(self, wt_visible=None):
        self.wt_visible = solver.WT_VISIBLE if wt_visible is None else wt_visible
        self.config = Config()
        self.ingress = Ingress()
        self.cov = cov.Cov()
        self.r_mem = [list(cov.INIT_R) for _ in range(512)]
        self.p_mem = [list(cov.INIT_P) for _ in range(512)]
        self.weights = [list(solver.INIT_W) for _ in range(512)]
        self.pending = [[] for _ in range(512)]
        self.gain = gain_model.Gain()
        self.gain_changes = []     # (time, G) in order
        self.change_times = []     # their times, for the search of out_gain
        self.changes_sorted = True # the times never decrease
        self.beats = []
        self.symbol_ends = []
        self.slots = 0
        self.solves = 0
        self.unsure_gain = False   # a G depends on an unsure beat
        self.symbol_config = None

    # REGISTER PORT
    def write(self, addr, data):
        self.config = write_register(self.config, addr, data)

    # TIMING
    def next_time(self, gap=0):
        return SLOT_CYCLES * (self.slots + gap)

    def out_gain(self, time):
        """G of the last change in the list at or before time. With the times in order that is
        found by bisection, which keeps a long run linear in its length; otherwise by a scan."""
        if self.changes_sorted:
            index = bisect.bisect_right(self.change_times, time)
            return self.gain_changes[index - 1][1] if index else gain_model.RESET_GAIN
        value = gain_model.RESET_GAIN
        for change_time, gain in self.gain_changes:
            if change_time <= time:
                value = gain
        return value

    # WEIGHT VISIBILITY
    def _weights_for(self, tone, time, x):
        """Weights the combiner reads, and whether the read is unsure."""
        pending = self.pending[tone]
        while pending and time - pending[0][0] >= self.wt_visible:
            self.weights[tone] = pending.pop(0)[1]
        committed = self.weights[tone]
        outputs = {combiner.combine(committed, x)}
        for _, words in pending:
            outputs.add(combiner.combine(words, x))
        return committed, len(outputs) > 1

    # SYMBOL END
    def _symbol_end(self, config, index, time, before):
        gain = self.gain.symbol_end(config.gain_min, config.gain_max, config.gain_step,
                                    config.freeze_gain, config.freeze_weights)
        delay = gain_model.GAIN_DELAY - (gain_model.BEFORE_ADVANCE if before else 0)
        if self.change_times and time + delay < self.change_times[-1]:
            self.changes_sorted = False
        self.gain_changes.append((time + delay, gain))
        self.change_times.append(time + delay)
        self.symbol_ends.append(SymbolEnd(index, before, time + delay, gain,
                                          self.gain.residual, self.gain.last_tones))

    # ONE BEAT
    def beat(self, tone, x, s, gap=0):
        self.slots += gap
        time = self.next_time()
        index = len(self.beats)
        offered_gain = self.out_gain(time)
        accepted = self.ingress.accept(tone, self.config)
        if accepted.ends_before:
            self._symbol_end(self.symbol_config, index, time, True)
        config = accepted.config
        self.symbol_config = config

        weights, unsure = self._weights_for(tone, time, x)
        y = combiner.combine(weights, x)
        self.gain.beat(y, s)
        if unsure:
            self.unsure_gain = True

        r_words, p_words = self.cov.update(self.r_mem[tone], self.p_mem[tone], x, s,
                                           config.avg_cov, config.avg_coup)
        self.r_mem[tone] = r_words
        self.p_mem[tone] = p_words
        words = solver.solve(r_words, cov.hold_words(p_words), config.loading)
        self.solves += 1
        if words is not None and not config.freeze_weights:
            self.pending[tone].append((time, words))

        if accepted.last:
            self._symbol_end(config, index, time, False)
        result = BeatResult(index, time, tone, y, unsure, accepted.first, accepted.last,
                            weights, offered_gain, config)
        self.beats.append(result)
        self.slots += 1
        return result
