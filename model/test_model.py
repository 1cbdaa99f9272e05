#!/usr/bin/env python3
# Reference model self-test

import os
import sys

# Pin numpy to one thread so that runs repeat exactly
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

# Keep bytecode out of the source tree
sys.dont_write_bytecode = True

import numpy as np

import ccsds
import vrd_model

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print("PASS %s" % name)
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def random_frame(rng, depth):
    return [int(v) for v in rng.integers(0, 256, ccsds.DATA_SYMBOLS * depth)]


rng = np.random.default_rng(20240)

# Check the pseudo-randomizer
first = ccsds.pn_bytes(8)
check("randomizer first bytes", first == [0xFF, 0x48, 0x0E, 0xC0, 0x9A, 0x0D, 0x70, 0xBC],
      " ".join("%02X" % b for b in first))
check("randomizer period 255", list(ccsds.pn_bits(255 * 2)[:255]) == list(ccsds.pn_bits(255 * 2)[255:]))

# Compare the dual-basis table with the libfec construction
libfec_tal = [0x8D, 0xEF, 0xEC, 0x86, 0xFA, 0x99, 0xAF, 0x7B]
libfec_table = [0] * 256
for i in range(256):
    for j in range(8):
        for k in range(8):
            if i & (1 << k):
                libfec_table[i] ^= libfec_tal[7 - k] & (1 << j)
check("conventional-to-dual table matches libfec", libfec_table == ccsds.TO_DUAL)
check("dual-to-conventional table inverts it", all(ccsds.TO_CONV[ccsds.TO_DUAL[v]] == v for v in range(256)))

# Show that a wrong inverse matrix is caught
saved = ccsds.TAL_INVERSE_ROWS
ccsds.TAL_INVERSE_ROWS = (0x9B,) + saved[1:]
try:
    ccsds.build_dual_tables()
    check("bad inverse matrix rejected", False, "no error raised")
except ValueError:
    check("bad inverse matrix rejected", True)
ccsds.TAL_INVERSE_ROWS = saved

# Check the hand-worked encoder example
c1, c2, _ = ccsds.conv_encode([1, 0, 0], 0)
pairs = list(zip(c1.tolist(), c2.tolist()))
check("encoder example (1,0) (1,1) (1,0)", pairs == [(1, 0), (1, 1), (1, 0)], str(pairs))


def encode_without_inversion(bits):
    a, b, _ = ccsds.conv_encode(bits, 0)
    return list(zip(a.tolist(), (1 - b).tolist()))


check("encoder example rejects a non-inverted G2", encode_without_inversion([1, 0, 0]) != [(1, 0), (1, 1), (1, 0)])

# Check the generator roots
generator = ccsds.GENERATOR
roots_ok = all(vrd_model._poly_eval_log(generator[::-1], (ccsds.ROOT_STEP * j) % 255) == 0
               for j in range(ccsds.FIRST_ROOT, ccsds.FIRST_ROOT + ccsds.NUM_ROOTS))
check("generator has the 32 roots alpha^(11j)", roots_ok and len(generator) == 33)
check("generator is symmetric", generator == generator[::-1])

# Check zero syndromes of every encoded codeword
for depth in range(1, 6):
    block = ccsds.code_block(random_frame(rng, depth), depth)
    zero = all(not any(ccsds.rs_syndromes_dual(ccsds.codeword_of_block(block, depth, c))) for c in range(depth))
    check("zero syndromes at depth %d" % depth, zero)
    broken = list(block)
    broken[depth * 100] ^= 0x01
    check("nonzero syndromes after one flipped bit at depth %d" % depth,
          any(ccsds.rs_syndromes_dual(ccsds.codeword_of_block(broken, depth, 0))))

# Decode symbol errors
for errors in (0, 1, 8, 15, 16):
    data = random_frame(rng, 1)
    codeword = [ccsds.TO_CONV[s] for s in ccsds.rs_encode_dual(data)]
    received = list(codeword)
    for p in rng.choice(255, errors, replace=False):
        received[p] ^= int(rng.integers(1, 256))
    result = vrd_model.rs_decode(received)
    fixed = list(received)
    for position, value in result.corrections:
        fixed[position] ^= value
    check("RS corrects %d errors" % errors, result.ok and result.errors == errors and fixed == codeword)
for errors in (17, 24, 40):
    data = random_frame(rng, 1)
    codeword = [ccsds.TO_CONV[s] for s in ccsds.rs_encode_dual(data)]
    received = list(codeword)
    for p in rng.choice(255, errors, replace=False):
        received[p] ^= int(rng.integers(1, 256))
    result = vrd_model.rs_decode(received)
    check("RS reports failure at %d errors" % errors, not result.ok, result.reason)

# Check the segment table
sizes = [(s.end - s.start, s.last_step - s.first_step) for s in vrd_model.segments(5)]
check("segments at depth 5", sizes == [(5120, 5168), (5112, 5160)], str(sizes))
for depth in range(1, 6):
    for engines in (2, 3, 4):
        parts = vrd_model.segments(depth, engines)
        covered = parts[0].start == 0 and parts[-1].end == ccsds.frame_length(depth)
        covered = covered and all(a.end == b.start for a, b in zip(parts, parts[1:]))
        check("segments cover depth %d with %d engines" % (depth, engines), covered)

# Decode clean frames from a running encoder
transmitter = ccsds.Transmitter()
decoder = vrd_model.Decoder()
for depth in (1, 2, 3, 4, 5):
    data = random_frame(rng, depth)
    _, _, c1, c2 = transmitter.encode(data, depth)
    q1, q2 = ccsds.Channel(c1, c2).quantized()
    result = decoder.decode_frame(q1, q2, depth, 4)
    check("clean frame at depth %d" % depth,
          result.passes == 1 and all(result.corrected) and result.data == data)
    beats = result.beats(7)
    tkeep = (1 << ((223 * depth) % 8 or 8)) - 1
    check("output beats at depth %d" % depth,
          len(beats) == (223 * depth + 7) // 8 + 1 and beats[-2][1] == tkeep
          and beats[-1] == (result.status(7), 0xFF, 1, 1) and (beats[-1][0] >> 48) == 7)

# Decode with three and four engines
for engines in (3, 4):
    data = random_frame(rng, 5)
    _, _, c1, c2 = transmitter.encode(data, 5)
    q1, q2 = ccsds.Channel(c1, c2).quantized()
    result = vrd_model.Decoder(engines=engines).decode_frame(q1, q2, 5, 4)
    check("clean frame with %d engines" % engines, result.passes == 1 and result.data == data)

# Correct 16 errors in every codeword in one pass
data = random_frame(rng, 5)
positions = {c: rng.choice(255, 16, replace=False) for c in range(5)}


def corrupt(block):
    for c in range(5):
        block = ccsds.corrupt_codeword(block, 5, c, positions[c], rng)
    return block


_, _, c1, c2 = transmitter.encode(data, 5, corrupt)
q1, q2 = ccsds.Channel(c1, c2).quantized()
result = decoder.decode_frame(q1, q2, 5, 4)
check("16 errors in every codeword", result.passes == 1 and result.symbol_counts == [16] * 5 and result.data == data)
status = result.status(3)
check("status fields", status & 0x1F == 0x1F and (status >> 5) & 7 == 5 and (status >> 8) & 7 == 1
      and all((status >> (16 + 5 * c)) & 31 == 16 for c in range(5)) and status >> 48 == 3)

# Leave an uncorrectable codeword failed after the pass limit
data = random_frame(rng, 2)
_, _, c1, c2 = transmitter.encode(data, 2, lambda b: ccsds.corrupt_codeword(b, 2, 1, range(0, 60, 2), rng))
q1, q2 = ccsds.Channel(c1, c2).quantized()
result = decoder.decode_frame(q1, q2, 2, 3)
check("failed codeword runs to the pass limit", result.passes == 3 and result.corrected == [True, False]
      and result.status(0) & 0x1F == 1 and (result.status(0) >> 21) & 31 == 0)

# Hold pinned bits against confident wrong symbols
data = random_frame(rng, 2)
_, bits, c1, c2 = transmitter.encode(data, 2)
channel = ccsds.Channel(c1, c2)
channel.force_wrong(range(2 * 600, 2 * 700))
q1, q2 = channel.quantized()
flag = np.zeros(len(bits), dtype=np.uint8)
flag[:32] = 1
flag[560:740] = 1
store, conflicts, _ = decoder.viterbi_pass(q1, q2, 2, flag, bits.astype(np.uint8))
check("pins win over confident wrong symbols", conflicts == 0 and np.array_equal(store, bits), "%d conflicts" % conflicts)
flag[560:740] = 0
store, conflicts, _ = decoder.viterbi_pass(q1, q2, 2, flag, bits.astype(np.uint8))
check("confident wrong symbols do cause errors without pins", not np.array_equal(store, bits))

# Decode a good and a failed depth-1 frame for the register checks
data = random_frame(rng, 1)
_, _, c1, c2 = transmitter.encode(data, 1)
q1, q2 = ccsds.Channel(c1, c2).quantized()
good_status = decoder.decode_frame(q1, q2, 1, 1).status(0)
data = random_frame(rng, 1)
_, _, c1, c2 = transmitter.encode(data, 1, lambda b: ccsds.corrupt_codeword(b, 1, 0, range(0, 48, 2), rng))
q1, q2 = ccsds.Channel(c1, c2).quantized()
failed_status = decoder.decode_frame(q1, q2, 1, 1).status(1)
check("register frames: one good, one failed",
      not vrd_model.status_failed(good_status) and vrd_model.status_failed(failed_status),
      "%016X %016X" % (good_status, failed_status))

DONE = vrd_model.IRQ_FRAME_DONE
FAILED = vrd_model.IRQ_FRAME_FAILED

# Expected IRQ_STATUS of each case in each release
expected_irq = {
    "1.0": {"failed": DONE | FAILED, "good": DONE, "failed then good": DONE | FAILED,
            "failed, clear, good": DONE, "reset at a failed status beat": [0, DONE | FAILED],
            "reset at a good status beat": [0, DONE]},
    "1.1": {"failed": FAILED, "good": DONE, "failed then good": DONE | FAILED,
            "failed, clear, good": DONE, "reset at a failed status beat": [0, FAILED],
            "reset at a good status beat": [0, DONE]},
}
expected_ids = {"1.0": (0x56524401, 0x1A5D0001), "1.1": (0x56524402, 0x2A5D0001)}

for release in vrd_model.RELEASES:
    tag = "release %s" % release
    want = expected_irq[release]

    # Read ID and IDCODE
    regs = vrd_model.Registers(release)
    check("%s: ID and IDCODE" % tag, (regs.read(vrd_model.REG_ID), regs.idcode) == expected_ids[release],
          "%08X %08X" % (regs.read(vrd_model.REG_ID), regs.idcode))

    # Send a failed frame alone, with irq enabled for FRAME_DONE only
    regs.write(vrd_model.REG_IRQ_ENABLE, DONE)
    regs.frame_accepted()
    regs.frame_sent(failed_status)
    counts = [regs.read(a) for a in (vrd_model.REG_FRAMES_IN, vrd_model.REG_FRAMES_OUT, vrd_model.REG_FRAMES_FAILED)]
    check("%s: failed frame alone" % tag,
          regs.irq_status == want["failed"] and counts == [1, 1, 1] and regs.irq == (release == "1.0")
          and regs.read(vrd_model.REG_LAST_STATUS_LO) == failed_status & 0xFFFFFFFF
          and regs.read(vrd_model.REG_LAST_STATUS_HI) == failed_status >> 32,
          "IRQ_STATUS %X, counts %s, irq %s" % (regs.irq_status, counts, regs.irq))

    # Send a good frame alone
    regs = vrd_model.Registers(release)
    regs.write(vrd_model.REG_IRQ_ENABLE, DONE)
    regs.frame_accepted()
    regs.frame_sent(good_status)
    counts = [regs.read(a) for a in (vrd_model.REG_FRAMES_IN, vrd_model.REG_FRAMES_OUT, vrd_model.REG_FRAMES_FAILED)]
    check("%s: good frame alone" % tag, regs.irq_status == want["good"] and counts == [1, 1, 0] and regs.irq,
          "IRQ_STATUS %X, counts %s" % (regs.irq_status, counts))

    # Send a failed frame, then a good one, without a clear between them
    regs = vrd_model.Registers(release)
    regs.frame_sent(failed_status)
    regs.frame_sent(good_status)
    check("%s: failed then good frame" % tag,
          regs.irq_status == want["failed then good"] and regs.frames_out == 2 and regs.frames_failed == 1,
          "IRQ_STATUS %X" % regs.irq_status)

    # Clear every bit between the two frames
    regs = vrd_model.Registers(release)
    regs.frame_sent(failed_status)
    regs.write(vrd_model.REG_IRQ_STATUS, 0x7)
    cleared = regs.irq_status
    regs.frame_sent(good_status)
    check("%s: failed frame, W1C, good frame" % tag,
          cleared == 0 and regs.irq_status == want["failed, clear, good"] and regs.frames_failed == 1,
          "IRQ_STATUS %X" % regs.irq_status)

    # Clear FRAME_DONE alone after a failed frame
    regs = vrd_model.Registers(release)
    regs.frame_sent(failed_status)
    regs.write(vrd_model.REG_IRQ_STATUS, DONE)
    check("%s: W1C of FRAME_DONE after a failed frame" % tag, regs.irq_status == FAILED,
          "IRQ_STATUS %X" % regs.irq_status)

    # Reset the core at the status beat of a failed and of a good frame
    for kind, status in (("failed", failed_status), ("good", good_status)):
        outcomes = []
        ok = True
        for raised in (False, True):
            regs = vrd_model.Registers(release)
            regs.write(vrd_model.REG_IRQ_ENABLE, 0x7)
            regs.frame_accepted()
            allowed = regs.reset_outcomes(status)
            regs.core_reset(status, raised)
            counts = [regs.read(a) for a in (vrd_model.REG_FRAMES_IN, vrd_model.REG_FRAMES_OUT,
                                             vrd_model.REG_FRAMES_FAILED, vrd_model.REG_LAST_STATUS_LO)]
            outcomes.append(regs.irq_status)
            ok = ok and counts == [0, 0, 0, 0] and regs.irq_status in allowed and regs.irq == (regs.irq_status != 0)
        check("%s: core reset at a %s frame's status beat" % (tag, kind),
              ok and outcomes == want["reset at a %s status beat" % kind] and allowed == outcomes,
              "outcomes %s, allowed %s, counts %s" % (outcomes, allowed, counts))

    # Keep IRQ_STATUS through a core reset, and clear it with a ctrl reset
    regs = vrd_model.Registers(release)
    regs.frame_sent(good_status)
    regs.core_reset()
    kept = regs.irq_status
    regs.ctrl_reset()
    check("%s: core reset keeps IRQ_STATUS, ctrl reset clears it" % tag,
          kept == DONE and regs.irq_status == 0 and regs.frames_out == 0)

# Refuse a release that does not exist
try:
    vrd_model.Registers("1.2")
    check("unknown release rejected", False, "no error raised")
except ValueError:
    check("unknown release rejected", True)

# Default to release 1.1, the function of the RTL
regs = vrd_model.Registers()
regs.frame_sent(failed_status)
check("default release is 1.1",
      (regs.read(vrd_model.REG_ID), regs.idcode) == expected_ids["1.1"]
      and regs.irq_status == expected_irq["1.1"]["failed"]
      and vrd_model.frame_events(failed_status) == expected_irq["1.1"]["failed"],
      "release %s, ID %08X, IDCODE %08X, IRQ_STATUS %X" % (regs.release, regs.read(vrd_model.REG_ID),
                                                        regs.idcode, regs.irq_status))

# Show that the 1.0 event rule fails the 1.1 expectation of a failed frame
check("release 1.0 rule differs from 1.1 for a failed frame",
      vrd_model.frame_events(failed_status, "1.0") != expected_irq["1.1"]["failed"]
      and vrd_model.frame_events(good_status, "1.0") == expected_irq["1.1"]["good"])

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
