# =============================================================================
# carport_model.py : Carport-SEQ reference model
# =============================================================================

NUM_BANKS      = 8
CHANNELS       = 32 * NUM_BANKS
WORDS          = 512
STEPS          = 15
MIN_DWELL      = 40
PRELOAD_TICKS  = 36
DEFAULT_LENGTH = 2047
ID_VALUE       = 0xCA5E0000 + NUM_BANKS

# register map
ADDR_ID     = 0x0000
ADDR_LENGTH = 0x0001
ADDR_STATUS = 0x0002
ADDR_CLEAR  = 0x0003
SRAM_BASE   = 0x1000

# STATUS bits
FAULT_PARITY = 1 << 2
FAULT_DWELL  = 1 << 3
OVERRUN      = 1 << 4
UNDERRUN     = 1 << 5
FRAME_ERROR  = 1 << 6
REFUSED      = 1 << 7
STICKY       = 0xFC

CLASS_NONE, CLASS_RISE, CLASS_FALL, CLASS_OTHER = 0, 1, 2, 3


def sram_addr(bank, word):
    return SRAM_BASE + bank * 0x200 + word


def word_index(channel, index):
    return (channel % 32) * 16 + index


# -----------------------------------------------------------------------------
# Memory words
# -----------------------------------------------------------------------------

def odd(word):
    return bin(word).count("1") & 1


def with_parity(word, bad=False):
    word &= 0x7FFFFFFF
    return word | ((odd(word) ^ int(bad)) << 31)


def signed5(value):
    return value - 32 if value & 16 else value


def trim_word(rise=0, fall=0, phase=0, enable=1, bad=False):
    assert -16 <= rise <= 15 and -16 <= fall <= 15 and 0 <= phase <= 2047
    word = (rise & 31) | ((fall & 31) << 5) | (phase << 10) | (enable << 21)
    return with_parity(word, bad)


def step_word(rail, dwell, mask=0xF, edge_class=CLASS_NONE, last=0, bad=False):
    assert 0 <= rail <= 7 and 0 <= dwell <= 2047 and 0 <= mask <= 15
    word = rail | (dwell << 3) | (mask << 14) | (edge_class << 18) | (last << 20)
    return with_parity(word, bad)


class Trim:
    def __init__(self, word):
        self.parity_error = odd(word) == 1
        self.rise = signed5(word & 31)
        self.fall = signed5((word >> 5) & 31)
        self.phase = (word >> 10) & 0x7FF
        self.enable = (word >> 21) & 1

    def vernier(self, edge_class):
        if edge_class == CLASS_RISE:
            return self.rise
        if edge_class == CLASS_FALL:
            return self.fall
        return 0


class Step:
    def __init__(self, word):
        self.parity_error = odd(word) == 1
        self.rail = word & 7
        self.dwell = (word >> 3) & 0x7FF
        self.mask = (word >> 14) & 15
        self.edge_class = (word >> 18) & 3
        self.last = (word >> 20) & 1


# -----------------------------------------------------------------------------
# Fire cycle
# -----------------------------------------------------------------------------

class Fault:
    """One fault at a write-back: tick of the match that asked for the refill, None for the preload."""

    def __init__(self, kind, channel, tick):
        self.kind = kind
        self.channel = channel
        self.tick = tick


class FireOutcome:
    def __init__(self):
        self.events = []                # (tick, channel, rail) of every visible rail change
        self.matches = []               # (tick, channel) of every match
        self.faults = []
        self.rails = []
        self.done = [None] * CHANNELS   # ('preload', None), ('refill', match tick) or ('match', tick)


def write_back(trim, step_value, base, pending_tick, pending_class, length, preload):
    """Rule table of the write-back. Returns (result, step, next tick), result one of
    'parity', 'disabled', 'range', 'dwell', 'armed'. A disabled channel's step word is
    never decoded, so it may be unwritten."""
    if trim.parity_error:
        return "parity", None, None
    if not trim.enable and preload:
        return "disabled", None, None
    assert step_value is not None, "the refill reads an unwritten word"
    step = Step(step_value)
    if trim.enable and step.parity_error:
        return "parity", step, None
    next_tick = pending_tick + step.dwell + trim.vernier(step.edge_class) - trim.vernier(pending_class)
    if next_tick >= length:
        return "range", step, next_tick
    if next_tick < base + MIN_DWELL:
        return "dwell", step, next_tick
    return "armed", step, next_tick


def fire_cycle(memory, grey, length, rails):
    """One accepted fire cycle. memory[bank][word], grey[channel], rails[channel] before the trigger."""
    outcome = FireOutcome()
    outcome.rails = list(rails)
    for channel in range(CHANNELS):
        bank = channel // 32
        words = memory[bank]
        trim_at = word_index(channel, 0)
        level = grey[channel]

        # preload
        assert words[trim_at] is not None, "a trim word is unwritten"
        trim = Trim(words[trim_at])
        result, step, next_tick = write_back(trim, words[trim_at + 1], 0, trim.phase, CLASS_NONE, length, True)
        index = 1
        source = None
        while True:
            if result == "parity":
                outcome.faults.append(Fault("parity", channel, source))
            elif result == "dwell":
                outcome.faults.append(Fault("dwell", channel, source))
            if result != "armed":
                outcome.done[channel] = ("preload", None) if source is None else ("refill", source)
                break

            # match
            tick = next_tick
            outcome.matches.append((tick, channel))
            if (step.mask >> level) & 1 and step.rail != outcome.rails[channel]:
                outcome.rails[channel] = step.rail
                outcome.events.append((tick, channel, step.rail))
            if step.last or index == STEPS:
                outcome.done[channel] = ("match", tick)
                break

            # refill
            pending_class = step.edge_class
            index += 1
            trim = Trim(words[trim_at])
            result, step, next_tick = write_back(trim, words[trim_at + index], tick, tick, pending_class, length,
                                                 False)
            source = tick
    outcome.events.sort()
    outcome.matches.sort()
    return outcome


def done_by(outcome):
    """A tick by which every channel is done, at the latest."""
    latest = PRELOAD_TICKS
    for kind, tick in outcome.done:
        if kind == "match":
            latest = max(latest, tick)
        elif kind == "refill":
            latest = max(latest, tick + 5 + 31)
    return latest


def fault_window(outcome, kind, length):
    """Earliest edge after E at which the fault pin may rise, and the edge by which it must
    have risen (None when no fault of this kind is certain)."""
    requests = {}
    for tick, channel in outcome.matches:
        requests.setdefault(channel // 32, []).append(tick)
    earliest = None
    latest = None
    for fault in (item for item in outcome.faults if item.kind == kind):
        bank = fault.channel // 32
        if fault.tick is None:
            first, last = 2, PRELOAD_TICKS + 3
            certain = length >= MIN_DWELL
        else:
            crowd = sum(1 for tick in requests.get(bank, []) if abs(tick - fault.tick) <= PRELOAD_TICKS) - 1
            wait = min(crowd, 31)
            first, last = fault.tick + 3, fault.tick + 8 + wait
            certain = fault.tick + 1 + wait < length - 1
        earliest = first if earliest is None else min(earliest, first)
        if certain:
            latest = last + 4 if latest is None else min(latest, last + 4)
    return earliest, latest


# -----------------------------------------------------------------------------
# Print-data receiver
# -----------------------------------------------------------------------------

class Receiver:
    """Frame state of the stream as seen at the swap."""

    def __init__(self):
        self.back = [0] * CHANNELS
        self.count = 0
        self.discard = False
        self.complete = False
        self.flags = 0

    def accept(self, data, last):
        if self.discard:
            self.discard = not last
            return
        if self.count < 16:
            for lane in range(16):
                self.back[16 * self.count + lane] = (data >> (2 * lane)) & 3
            self.count += 1
            if last:
                if self.count != 16:
                    self.flags |= FRAME_ERROR
                self.complete = True
            elif self.count == 16:
                self.flags |= FRAME_ERROR
                self.discard = True
                self.complete = True

    def swap(self):
        """Grey levels for the fire cycle, and the receiver state after the swap."""
        front = list(self.back)
        if not self.complete:
            self.flags |= UNDERRUN
            if self.count:
                self.discard = True
        self.back = [0] * CHANNELS
        self.count = 0
        self.complete = False
        return front

    def data_reset(self):
        self.back = [0] * CHANNELS
        self.count = 0
        self.discard = False
        self.complete = False

    def core_reset(self, mid_frame):
        self.data_reset()
        self.discard = mid_frame
        self.flags = 0

    def take_flags(self):
        flags, self.flags = self.flags, 0
        return flags


def frame_words(levels):
    words = []
    for index in range(16):
        word = 0
        for lane in range(16):
            word |= (levels[16 * index + lane] & 3) << (2 * lane)
        words.append(word)
    return words
