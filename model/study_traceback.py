#!/usr/bin/env python3
# Block traceback against unbounded traceback

import os
import sys
import time

# Pin numpy to one thread per process so that runs repeat at two processes
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

# Keep bytecode out of the source tree
sys.dont_write_bytecode = True

from multiprocessing import Pool

import numpy as np

import ccsds
import vrd_model

DEPTH = 5
PROCESSES = 2
POINTS = ((6.25, 160), (4.0, 160), (3.0, 160))
BASE_SEED = 7100


def run_frame(task):
    ebn0, seed = task
    rng = np.random.default_rng(seed)
    transmitter = ccsds.Transmitter()
    transmitter.state = int(rng.integers(0, 64))
    data = [int(v) for v in rng.integers(0, 256, ccsds.DATA_SYMBOLS * DEPTH)]
    _, bits, c1, c2 = transmitter.encode(data, DEPTH)
    channel = ccsds.Channel(c1, c2)
    channel.awgn(rng, ebn0)
    q1, q2 = channel.quantized()

    flag = np.zeros(len(bits), dtype=np.uint8)
    flag[:32] = 1
    value = np.zeros(len(bits), dtype=np.uint8)
    value[:32] = ccsds.sync_bits()
    block, _, _ = vrd_model.Decoder().viterbi_pass(q1, q2, DEPTH, flag, value)
    unbounded = vrd_model.decode_unbounded(q1, q2, flag, value)
    return (channel.hard_errors(), int(np.count_nonzero(block != bits)),
            int(np.count_nonzero(unbounded != bits)), int(np.count_nonzero(block != unbounded)),
            int(np.any(block != bits)), int(np.any(unbounded != bits)))


def main():
    started = time.time()
    frame_bits = ccsds.frame_length(DEPTH)
    rows = []
    with Pool(PROCESSES) as pool:
        for point, (ebn0, frames) in enumerate(POINTS):
            tasks = [(ebn0, BASE_SEED + 1000 * point + i) for i in range(frames)]
            totals = np.zeros(6, dtype=np.int64)
            for i, counts in enumerate(pool.imap(run_frame, tasks)):
                totals += counts
                if (i + 1) % 40 == 0:
                    print("Eb/N0 %.2f dB: %d of %d frames, block %d, unbounded %d bit errors"
                          % (ebn0, i + 1, frames, totals[1], totals[2]), flush=True)
            bits = frames * frame_bits
            rows.append((ebn0, frames, bits, totals[0] / (2 * bits), totals[1], totals[2], totals[3],
                         totals[4], totals[5]))

    print()
    print("Eb/N0 dB  frames  bits     channel BER  block errors  unbounded errors  bits differing  "
          "frames with errors (block, unbounded)")
    for ebn0, frames, bits, channel, block, unbounded, differ, block_frames, unbounded_frames in rows:
        print("%7.2f  %6d  %7d  %10.4f  %12d  %16d  %14d  %d, %d"
              % (ebn0, frames, bits, channel, block, unbounded, differ, block_frames, unbounded_frames))
    print("run time %.0f s at %d processes" % (time.time() - started, PROCESSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
