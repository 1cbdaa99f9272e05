# CCSDS telemetry encoder and channel

import numpy as np

# Constants of CCSDS TM Synchronization and Channel Coding (Blue Book),
# section 4 (Reed-Solomon), section 9 (attached sync marker) and section 10
# (pseudo-randomizer)
SYNC_MARKER = 0x1ACFFC1D
FIELD_POLY = 0x187
FIRST_ROOT = 112
ROOT_STEP = 11
NUM_ROOTS = 32
DATA_SYMBOLS = 223
CODE_SYMBOLS = 255

# Rows of the conventional-to-Berlekamp matrix Tal and of its inverse, from the
# annex on the transformation between Berlekamp and conventional
# representations. A conventional symbol (alpha^7 coefficient first) times Tal
# gives the dual-basis symbol (l0 first). The Tal rows equal the table of Phil
# Karn's libfec, and build_dual_tables checks that the two matrices are inverse.
TAL_ROWS = (0x8D, 0xEF, 0xEC, 0x86, 0xFA, 0x99, 0xAF, 0x7B)
TAL_INVERSE_ROWS = (0xC5, 0x42, 0x2E, 0xFD, 0xF0, 0x79, 0xAC, 0xCC)


def sync_bits():
    return np.array([(SYNC_MARKER >> (31 - i)) & 1 for i in range(32)], dtype=np.uint8)


# Galois field tables
def build_field():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for i in range(255):
        exp[i] = value
        log[value] = i
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for i in range(255, 510):
        exp[i] = exp[i - 255]
    return exp, log


EXP, LOG = build_field()
EXP_NP = np.array(EXP, dtype=np.int64)
LOG_NP = np.array(LOG, dtype=np.int64)


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(256)")
    return EXP[(255 - LOG[a]) % 255]


def gf_pow_alpha(k):
    return EXP[k % 255]


# Dual-basis tables
def matrix_apply(rows, value):
    result = 0
    for r in range(8):
        if (value >> (7 - r)) & 1:
            result ^= rows[r]
    return result


def build_dual_tables():
    to_dual = [matrix_apply(TAL_ROWS, v) for v in range(256)]
    to_conv = [matrix_apply(TAL_INVERSE_ROWS, v) for v in range(256)]
    for v in range(256):
        if to_conv[to_dual[v]] != v:
            raise ValueError("Tal and its inverse disagree at %02X" % v)
    return to_dual, to_conv


TO_DUAL, TO_CONV = build_dual_tables()
TO_DUAL_NP = np.array(TO_DUAL, dtype=np.uint8)
TO_CONV_NP = np.array(TO_CONV, dtype=np.uint8)


# Reed-Solomon generator
def build_generator():
    poly = [1]
    for j in range(FIRST_ROOT, FIRST_ROOT + NUM_ROOTS):
        root = gf_pow_alpha(ROOT_STEP * j)
        product = [0] * (len(poly) + 1)
        for i, c in enumerate(poly):
            product[i] ^= c
            product[i + 1] ^= gf_mul(c, root)
        poly = product
    return poly


GENERATOR = build_generator()


def rs_parity_conventional(data):
    """Check symbols of 223 conventional symbols, highest degree first."""
    remainder = [0] * NUM_ROOTS
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(NUM_ROOTS):
                remainder[i] ^= gf_mul(feedback, GENERATOR[i + 1])
    return remainder


def rs_encode_dual(data):
    """Codeword of 255 dual-basis symbols from 223 dual-basis data symbols."""
    conventional = [TO_CONV[s] for s in data]
    parity = rs_parity_conventional(conventional)
    return list(data) + [TO_DUAL[s] for s in parity]


# Syndrome power table: row i holds beta^((112 + i) * (254 - k)) as logs
_POSITION_DEGREE = 254 - np.arange(CODE_SYMBOLS)
SYNDROME_LOG = (ROOT_STEP * np.outer(np.arange(FIRST_ROOT, FIRST_ROOT + NUM_ROOTS),
                                     _POSITION_DEGREE)) % 255


def rs_syndromes_conventional(codeword):
    symbols = np.asarray(codeword, dtype=np.int64)
    nonzero = symbols != 0
    if not nonzero.any():
        return [0] * NUM_ROOTS
    logs = LOG_NP[symbols[nonzero]]
    terms = EXP_NP[(SYNDROME_LOG[:, nonzero] + logs) % 255]
    return [int(v) for v in np.bitwise_xor.reduce(terms, axis=1)]


def rs_syndromes_dual(codeword):
    return rs_syndromes_conventional([TO_CONV[s] for s in codeword])


# Interleaving
def code_block(transfer_frame, depth):
    """Code block of 255*I dual-basis bytes from the 223*I byte transfer frame."""
    if len(transfer_frame) != DATA_SYMBOLS * depth:
        raise ValueError("transfer frame of %d bytes at depth %d" % (len(transfer_frame), depth))
    block = [0] * (CODE_SYMBOLS * depth)
    for c in range(depth):
        codeword = rs_encode_dual(transfer_frame[c::depth])
        block[c::depth] = codeword
    return block


def codeword_of_block(block, depth, c):
    return list(block[c::depth])


# Pseudo-randomizer
def pn_bits(count):
    register = [1] * 8
    bits = []
    for _ in range(count):
        bits.append(register[0])
        feedback = register[0] ^ register[3] ^ register[5] ^ register[7]
        register = register[1:] + [feedback]
    return np.array(bits, dtype=np.uint8)


def pn_bytes(count):
    bits = pn_bits(8 * count).reshape(count, 8)
    return [int(v) for v in np.packbits(bits, axis=1)[:, 0]]


_PN_CACHE = {}


def pn_for_block(depth):
    if depth not in _PN_CACHE:
        _PN_CACHE[depth] = np.array(pn_bytes(CODE_SYMBOLS * depth), dtype=np.uint8)
    return _PN_CACHE[depth]


def randomize(block, depth):
    return [int(b) ^ int(p) for b, p in zip(block, pn_for_block(depth))]


# Frame bits
def frame_length(depth):
    return 32 + 2040 * depth


def frame_bits(randomized_block):
    """Sync marker then the randomized code block, most significant bit first."""
    body = np.unpackbits(np.array(randomized_block, dtype=np.uint8))
    return np.concatenate([sync_bits(), body])


# Convolutional encoder
def conv_encode(bits, state=0):
    """Channel bit pairs for the input bits, G2 inverted. The state holds b(t-1)
    in bit 5 and runs on from the previous frame."""
    c1 = np.empty(len(bits), dtype=np.uint8)
    c2 = np.empty(len(bits), dtype=np.uint8)
    for t, b in enumerate(bits):
        b = int(b)
        s5 = (state >> 5) & 1
        s4 = (state >> 4) & 1
        s3 = (state >> 3) & 1
        s1 = (state >> 1) & 1
        s0 = state & 1
        c1[t] = b ^ s5 ^ s4 ^ s3 ^ s0
        c2[t] = 1 ^ b ^ s4 ^ s3 ^ s1 ^ s0
        state = (b << 5) | (state >> 1)
    return c1, c2, state


# Soft quantizer and channel
QUANT_STEP = 0.25


def quantize(received):
    """3-bit soft values, 0 the most confident 0 and 7 the most confident 1."""
    q = np.floor(received / QUANT_STEP) + 4
    return np.clip(q, 0, 7).astype(np.uint8)


def noise_sigma(ebn0_db):
    """Noise deviation for unit symbols, Eb per input bit of the rate-1/2 code."""
    esn0 = 10.0 ** (ebn0_db / 10.0) / 2.0
    return np.sqrt(1.0 / (2.0 * esn0))


def modulate(channel_bits):
    return 2.0 * channel_bits.astype(np.float64) - 1.0


class Channel:
    """Received amplitudes of the channel bits of one frame (pairs interleaved
    as c1, c2 of bit 0, then of bit 1)."""

    def __init__(self, c1, c2):
        self.bits = np.empty(2 * len(c1), dtype=np.uint8)
        self.bits[0::2] = c1
        self.bits[1::2] = c2
        self.amplitude = modulate(self.bits)
        self.forced = {}

    def awgn(self, rng, ebn0_db):
        if ebn0_db is not None:
            self.amplitude = self.amplitude + rng.normal(0.0, noise_sigma(ebn0_db), self.amplitude.size)

    def burst(self, rng, first_pair, pairs, sigma):
        start = 2 * first_pair
        stop = min(2 * (first_pair + pairs), self.amplitude.size)
        self.amplitude[start:stop] += rng.normal(0.0, sigma, stop - start)

    def force(self, symbol_index, value):
        """Hold one channel symbol at a quantized value."""
        self.forced[int(symbol_index)] = int(value)

    def force_wrong(self, symbol_indices):
        for i in symbol_indices:
            self.force(i, 0 if self.bits[i] else 7)

    def quantized(self):
        q = quantize(self.amplitude)
        for i, v in self.forced.items():
            q[i] = v
        return q[0::2].copy(), q[1::2].copy()

    def hard_errors(self):
        q1, q2 = self.quantized()
        q = np.empty(self.bits.size, dtype=np.uint8)
        q[0::2] = q1
        q[1::2] = q2
        return int(np.count_nonzero((q >= 4).astype(np.uint8) != self.bits))


def corrupt_codeword(block, depth, c, positions, rng, single_bit=False):
    """XOR a nonzero value, or one bit, into the given symbol positions of codeword c."""
    block = list(block)
    for s in positions:
        value = 1 << int(rng.integers(0, 8)) if single_bit else int(rng.integers(1, 256))
        block[c + depth * int(s)] ^= value
    return block


# Frame transmitter
class Transmitter:
    """Encoder whose state runs on across the frames of a sequence."""

    def __init__(self):
        self.state = 0

    def encode(self, transfer_frame, depth, corrupt=None):
        block = code_block(transfer_frame, depth)
        if corrupt is not None:
            block = corrupt(block)
        bits = frame_bits(randomize(block, depth))
        c1, c2, self.state = conv_encode(bits, self.state)
        return block, bits, c1, c2

    def encode_bits(self, bits):
        c1, c2, self.state = conv_encode(bits, self.state)
        return c1, c2


def pack_beats(q1, q2):
    """32-bit beats of four soft pairs, pair k of a beat in byte lane k."""
    pairs = (q1.astype(np.uint32) << 3) | q2.astype(np.uint32)
    if len(pairs) % 4:
        raise ValueError("pair count is not a multiple of four")
    lanes = pairs.reshape(-1, 4)
    beats = lanes[:, 0] | (lanes[:, 1] << 8) | (lanes[:, 2] << 16) | (lanes[:, 3] << 24)
    return [int(v) for v in beats]
