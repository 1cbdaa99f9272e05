# Veery-VRD decoder model

from dataclasses import dataclass, field

import numpy as np

import ccsds

NUM_ENGINES = 2
WARMUP_STEPS = 48
TAIL_STEPS = 48
BLOCK_BITS = 32
PIN_PENALTY = 128
METRIC_WIDTH = 11
MAX_ERRORS = 16

# Path metrics are kept as plain integers. The 11-bit modulo comparison of the
# hardware gives the same decisions while every pair of compared metrics lies
# within half the modulo range, which the engine asserts at every step.
HALF_RANGE = 1 << (METRIC_WIDTH - 1)

# Trellis tables
STATES = np.arange(64)
PREDECESSOR = (((STATES & 31) << 1), (((STATES & 31) << 1) | 1))
INPUT_BIT = STATES >> 5


def _expected_pair(x):
    p = PREDECESSOR[x]
    b = INPUT_BIT
    c1 = b ^ ((p >> 5) & 1) ^ ((p >> 4) & 1) ^ ((p >> 3) & 1) ^ (p & 1)
    c2 = 1 ^ b ^ ((p >> 4) & 1) ^ ((p >> 3) & 1) ^ ((p >> 1) & 1) ^ (p & 1)
    return 2 * c1 + c2


EXPECTED = (_expected_pair(0), _expected_pair(1))


def branch_metrics(q1, q2):
    """Metric of each step for expected pairs 00, 01, 10 and 11."""
    q1 = q1.astype(np.int32)
    q2 = q2.astype(np.int32)
    return np.stack([q1 + q2, q1 + 7 - q2, 7 - q1 + q2, 14 - q1 - q2], axis=1)


def frame_words(depth):
    return (ccsds.frame_length(depth) + 127) // 128


@dataclass
class Segment:
    start: int
    end: int
    first_step: int
    last_step: int


def segments(depth, engines=NUM_ENGINES, warmup=WARMUP_STEPS, tail=TAIL_STEPS):
    n = ccsds.frame_length(depth)
    words = frame_words(depth)
    result = []
    first_word = 0
    for e in range(engines):
        count = words // engines + (1 if e < words % engines else 0)
        start = 128 * first_word
        end = min(128 * (first_word + count), n)
        first_step = 0 if e == 0 else start - warmup
        last_step = n if e == engines - 1 else end + tail
        if last_step > n or first_step < 0 or count == 0:
            raise ValueError("segment %d does not fit the frame at depth %d" % (e, depth))
        result.append(Segment(start, end, first_step, last_step))
        first_word += count
    return result


@dataclass
class TrellisRun:
    first_step: int
    decisions: list
    metrics: np.ndarray
    max_spread: int
    max_candidate_gap: int


def run_trellis(q1, q2, first_step, last_step, pin_flag, pin_value, penalty=PIN_PENALTY):
    """Add-compare-select over steps first_step to last_step - 1 from zero metrics."""
    span = slice(first_step, last_step)
    table = branch_metrics(q1[span], q2[span])
    forced = pin_flag[span].astype(bool)[:, None] & (INPUT_BIT[None, :] != pin_value[span][:, None])
    extra = penalty * forced.astype(np.int32)
    metric0 = table[:, EXPECTED[0]] + extra
    metric1 = table[:, EXPECTED[1]] + extra

    steps = last_step - first_step
    history = np.empty((steps + 1, 64), dtype=np.int32)
    decisions = np.empty((steps, 64), dtype=bool)
    current = np.zeros(64, dtype=np.int32)
    history[0] = current
    pred0, pred1 = PREDECESSOR
    for i in range(steps):
        a0 = current[pred0] + metric0[i]
        a1 = current[pred1] + metric1[i]
        choice = a1 < a0
        current = np.where(choice, a1, a0)
        decisions[i] = choice
        history[i + 1] = current

    # Check the modulo range
    gap = np.abs((history[:-1][:, pred1] + metric1) - (history[:-1][:, pred0] + metric0))
    spread = history.max(axis=1) - history.min(axis=1)
    max_gap = int(gap.max()) if steps else 0
    max_spread = int(spread.max())
    assert max_gap < HALF_RANGE, "candidate gap %d outside the modulo range" % max_gap
    assert max_spread < HALF_RANGE, "metric spread %d outside the modulo range" % max_spread

    packed = np.packbits(decisions, axis=1, bitorder="little").view(np.uint64)[:, 0]
    return TrellisRun(first_step, [int(v) for v in packed], history, max_spread, max_gap)


def trace_back(run, state, time_from, time_to, bits, keep_below):
    """Trace from the state at time_from back to time_to, keeping bits below keep_below."""
    decisions = run.decisions
    base = run.first_step
    for t in range(time_from - 1, time_to - 1, -1):
        if t < keep_below:
            bits[t] = state >> 5
        state = ((state & 31) << 1) | ((decisions[t - base] >> state) & 1)
    return state


def best_state(run, time):
    return int(np.argmin(run.metrics[time - run.first_step]))


def decode_segment(q1, q2, segment, pin_flag, pin_value, bits,
                   tail=TAIL_STEPS, block=BLOCK_BITS, penalty=PIN_PENALTY):
    run = run_trellis(q1, q2, segment.first_step, segment.last_step, pin_flag, pin_value, penalty)
    block_start = segment.start
    while block_start < segment.end:
        block_end = min(block_start + block, segment.end)
        time = min(block_end + tail, segment.last_step)
        trace_back(run, best_state(run, time), time, block_start, bits, block_end)
        block_start = block_end
    return run


def decode_unbounded(q1, q2, pin_flag, pin_value, penalty=PIN_PENALTY):
    n = len(q1)
    bits = np.zeros(n, dtype=np.uint8)
    run = run_trellis(q1, q2, 0, n, pin_flag, pin_value, penalty)
    trace_back(run, best_state(run, n), n, 0, bits, n)
    return bits


# Reed-Solomon decoder
def _poly_eval_log(poly, x_log):
    """Value of poly (lowest degree first) at alpha^x_log."""
    value = 0
    for i, c in enumerate(poly):
        if c:
            value ^= ccsds.EXP[(ccsds.LOG[c] + i * x_log) % 255]
    return value


@dataclass
class RsResult:
    ok: bool
    errors: int
    corrections: list = field(default_factory=list)
    reason: str = ""


def rs_decode(received):
    """Decode 255 conventional symbols, highest degree first."""
    syndromes = ccsds.rs_syndromes_conventional(received)
    if not any(syndromes):
        return RsResult(True, 0)

    # Berlekamp-Massey
    locator = [1] + [0] * ccsds.NUM_ROOTS
    previous = [1] + [0] * ccsds.NUM_ROOTS
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r in range(ccsds.NUM_ROOTS):
        discrepancy = syndromes[r]
        for i in range(1, length + 1):
            discrepancy ^= ccsds.gf_mul(locator[i], syndromes[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = ccsds.gf_mul(discrepancy, ccsds.gf_inv(previous_discrepancy))
        update = list(locator)
        for i in range(ccsds.NUM_ROOTS + 1 - shift):
            update[i + shift] ^= ccsds.gf_mul(scale, previous[i])
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update

    # Take the register length L as the locator degree. A locator whose top
    # coefficients vanish has fewer roots than L, so it fails like any other.
    degree = length
    if degree > MAX_ERRORS:
        return RsResult(False, 0, reason="locator degree %d" % degree)

    # Chien search over the 255 positions; beta = alpha^11 and position p is x^p
    roots = [p for p in range(255) if _poly_eval_log(locator[:degree + 1], (-ccsds.ROOT_STEP * p) % 255) == 0]
    if len(roots) != degree:
        return RsResult(False, 0, reason="%d roots for degree %d" % (len(roots), degree))

    # Forney with first root 112
    evaluator = [0] * ccsds.NUM_ROOTS
    for i in range(ccsds.NUM_ROOTS):
        if syndromes[i] == 0:
            continue
        for j in range(min(degree, ccsds.NUM_ROOTS - 1 - i) + 1):
            evaluator[i + j] ^= ccsds.gf_mul(syndromes[i], locator[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, degree + 1)]
    corrections = []
    for p in roots:
        inverse_log = (-ccsds.ROOT_STEP * p) % 255
        numerator = _poly_eval_log(evaluator, inverse_log)
        denominator = _poly_eval_log(derivative, inverse_log)
        if denominator == 0:
            return RsResult(False, 0, reason="zero locator derivative")
        scale_log = (ccsds.ROOT_STEP * p * (1 - ccsds.FIRST_ROOT)) % 255
        value = ccsds.gf_mul(ccsds.gf_mul(numerator, ccsds.gf_inv(denominator)), ccsds.EXP[scale_log])
        corrections.append((254 - p, value))
    return RsResult(True, degree, sorted(corrections))


# Frame decoding
@dataclass
class PassRecord:
    decoded: list
    results: dict
    pin_conflicts: int
    max_spread: int
    pin_changes: list = field(default_factory=list)


@dataclass
class FrameResult:
    depth: int
    pass_limit: int
    passes: int
    corrected: list
    symbol_counts: list
    store: np.ndarray
    data: list
    records: list

    def status(self, sequence):
        word = 0
        for c in range(self.depth):
            if self.corrected[c]:
                word |= 1 << c
                word |= self.symbol_counts[c] << (16 + 5 * c)
        word |= self.depth << 5
        word |= self.passes << 8
        word |= (sequence & 0xFFFF) << 48
        return word

    def beats(self, sequence):
        """Output beats as (tdata, tkeep, tlast, tuser)."""
        result = []
        for first in range(0, len(self.data), 8):
            chunk = self.data[first:first + 8]
            tdata = 0
            for i, byte in enumerate(chunk):
                tdata |= byte << (8 * i)
            result.append((tdata, (1 << len(chunk)) - 1, 0, 0))
        result.append((self.status(sequence), 0xFF, 1, 1))
        return result


def code_bytes(store):
    return np.packbits(store[32:])


def write_code_byte(store, k, value):
    store[32 + 8 * k:40 + 8 * k] = np.unpackbits(np.array([value], dtype=np.uint8))


def codeword_conventional(store, depth, c):
    randomized = code_bytes(store)[c::depth]
    pn = ccsds.pn_for_block(depth)[c::depth]
    return [ccsds.TO_CONV[int(b) ^ int(p)] for b, p in zip(randomized, pn)]


class Decoder:
    def __init__(self, engines=NUM_ENGINES, warmup=WARMUP_STEPS, tail=TAIL_STEPS,
                 block=BLOCK_BITS, penalty=PIN_PENALTY):
        self.engines = engines
        self.warmup = warmup
        self.tail = tail
        self.block = block
        self.penalty = penalty

    def viterbi_pass(self, q1, q2, depth, pin_flag, pin_value):
        store = np.zeros(len(q1), dtype=np.uint8)
        spread = 0
        for segment in segments(depth, self.engines, self.warmup, self.tail):
            run = decode_segment(q1, q2, segment, pin_flag, pin_value, store,
                                 self.tail, self.block, self.penalty)
            spread = max(spread, run.max_spread)
        pinned = pin_flag.astype(bool)
        conflicts = int(np.count_nonzero(store[pinned] != pin_value[pinned]))
        store[pinned] = pin_value[pinned]
        return store, conflicts, spread

    def decode_frame(self, q1, q2, depth, pass_limit):
        n = ccsds.frame_length(depth)
        if len(q1) != n or len(q2) != n:
            raise ValueError("frame of %d pairs at depth %d" % (len(q1), depth))
        sync = ccsds.sync_bits()
        codeword_of_bit = np.full(n, -1, dtype=np.int64)
        codeword_of_bit[32:] = (np.arange(n - 32) // 8) % depth

        corrected = [False] * depth
        counts = [0] * depth
        pin_flag = np.zeros(n, dtype=np.uint8)
        pin_value = np.zeros(n, dtype=np.uint8)
        pin_flag[:32] = 1
        pin_value[:32] = sync
        records = []
        passes = 0
        while True:
            passes += 1
            store, conflicts, spread = self.viterbi_pass(q1, q2, depth, pin_flag, pin_value)

            # Count, per segment, the bits that the pins decode differently from the first pass
            if passes == 1:
                first_store = store.copy()
            changes = [int(np.count_nonzero(store[s.start:s.end] != first_store[s.start:s.end]))
                       for s in segments(depth, self.engines, self.warmup, self.tail)]

            # Keep corrected codewords valid
            for c in range(depth):
                if corrected[c]:
                    syndromes = ccsds.rs_syndromes_conventional(codeword_conventional(store, depth, c))
                    assert not any(syndromes), "corrected codeword %d lost its data" % c

            # Decode the remaining codewords
            decoded = [c for c in range(depth) if not corrected[c]]
            results = {}
            for c in decoded:
                result = rs_decode(codeword_conventional(store, depth, c))
                results[c] = result
                if not result.ok:
                    continue
                for position, value in result.corrections:
                    k = c + depth * position
                    write_code_byte(store, k, int(code_bytes(store)[k]) ^ ccsds.TO_DUAL[value])
                check = ccsds.rs_syndromes_conventional(codeword_conventional(store, depth, c))
                assert not any(check), "codeword %d miscorrected to a non-codeword" % c
                corrected[c] = True
                counts[c] = result.errors
            records.append(PassRecord(decoded, results, conflicts, spread, changes))

            if all(corrected) or passes >= pass_limit:
                break

            # Build the mask of the next pass
            known = np.zeros(n, dtype=bool)
            known[:32] = True
            for c in range(depth):
                if corrected[c]:
                    known |= codeword_of_bit == c
            pin_flag = known.astype(np.uint8)
            pin_value = np.where(known, store, 0).astype(np.uint8)

        transfer = code_bytes(store)[:ccsds.DATA_SYMBOLS * depth] ^ ccsds.pn_for_block(depth)[:ccsds.DATA_SYMBOLS * depth]
        return FrameResult(depth, pass_limit, passes, corrected, counts, store,
                           [int(v) for v in transfer], records)


# Register file by release, the current one last
RELEASES = ("1.0", "1.1")
CURRENT_RELEASE = RELEASES[-1]
ID_VALUE = {"1.0": 0x56524401, "1.1": 0x56524402}
IDCODE = {"1.0": 0x1A5D0001, "1.1": 0x2A5D0001}

REG_ID = 0x00
REG_IRQ_STATUS = 0x0C
REG_IRQ_ENABLE = 0x10
REG_FRAMES_IN = 0x14
REG_FRAMES_OUT = 0x18
REG_FRAMES_FAILED = 0x1C
REG_LEN_ERRORS = 0x20
REG_LAST_STATUS_LO = 0x24
REG_LAST_STATUS_HI = 0x28

IRQ_FRAME_DONE = 0x1
IRQ_FRAME_FAILED = 0x2
IRQ_LEN_ERR = 0x4


def status_failed(status):
    """True when the status beat shows a codeword of the frame not corrected."""
    depth = (status >> 5) & 7
    wanted = (1 << depth) - 1
    return (~status & wanted) != 0


def frame_events(status, release=CURRENT_RELEASE):
    """IRQ_STATUS bits that a frame raises when its status beat leaves."""
    if release not in RELEASES:
        raise ValueError("unknown release %s" % release)
    failed = status_failed(status)

    # Release 1.0 raised FRAME_DONE for failed frames too
    if release == "1.0":
        return IRQ_FRAME_DONE | (IRQ_FRAME_FAILED if failed else 0)
    return IRQ_FRAME_FAILED if failed else IRQ_FRAME_DONE


class Registers:
    """Counters, LAST_STATUS, IRQ_STATUS, IRQ_ENABLE, ID and IDCODE of one release."""

    def __init__(self, release=CURRENT_RELEASE):
        if release not in RELEASES:
            raise ValueError("unknown release %s" % release)
        self.release = release
        self.irq_status = 0
        self.irq_enable = 0
        self.restart_counts()

    def restart_counts(self):
        self.frames_in = 0
        self.frames_out = 0
        self.frames_failed = 0
        self.len_errors = 0
        self.last_status = 0

    @property
    def idcode(self):
        return IDCODE[self.release]

    @property
    def irq(self):
        return (self.irq_status & self.irq_enable) != 0

    def frame_accepted(self):
        self.frames_in += 1

    def length_error(self):
        self.len_errors += 1
        self.irq_status |= IRQ_LEN_ERR

    def frame_sent(self, status):
        self.frames_out += 1
        if status_failed(status):
            self.frames_failed += 1
        self.last_status = status
        self.irq_status |= frame_events(status, self.release)

    def write(self, address, value):
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0x7
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x7
        else:
            raise ValueError("register %02X is not writable in this model" % address)

    def read(self, address):
        values = {
            REG_ID: ID_VALUE[self.release],
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_FRAMES_IN: self.frames_in,
            REG_FRAMES_OUT: self.frames_out,
            REG_FRAMES_FAILED: self.frames_failed,
            REG_LEN_ERRORS: self.len_errors,
            REG_LAST_STATUS_LO: self.last_status & 0xFFFFFFFF,
            REG_LAST_STATUS_HI: self.last_status >> 32,
        }
        if address not in values:
            raise ValueError("register %02X is not in this model" % address)
        return values[address]

    def ctrl_reset(self):
        self.irq_status = 0
        self.irq_enable = 0

    def core_reset(self, status=None, raised=False):
        """Restart the counts. The ctrl registers keep their values and the reset raises no event.

        A frame whose status beat meets the reset is counted only until the reset acts, so it either
        raises its events whole (raised=True) or raises none. Which of the two happens depends on the
        cycle in which the reset reaches the ctrl domain.
        """
        if status is not None and raised:
            self.irq_status |= frame_events(status, self.release)
        self.restart_counts()

    def reset_outcomes(self, status):
        """IRQ_STATUS values that a core reset at the status beat of a frame may leave."""
        return sorted({self.irq_status, self.irq_status | frame_events(status, self.release)})
