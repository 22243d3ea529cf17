"""Writes the stimulus and expected results of the covariance stage testbench.

The stimulus holds the receive FIFO words of each frame with its tag, idle
gaps, setting changes and resets.  The expected file holds every problem that
the engine must receive, in order, then the counter totals.
"""

import argparse
import os

import numpy as np

from uws import covariance as cv
from uws import framing as fr
from uws.fixedpoint import BLOCK_WIDTH

TAG_NEXT, TAG_HEAD, TAG_GOOD, TAG_BAD = 0, 1, 2, 3
CARRIER = "A"
GROUP_PERIOD = 7500


class Bench:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.stim = []
        self.groups = []
        self.accept = self.drop = self.bad = self.gap = 0
        self.reg = cv.REG_RESET
        self.last_seq = None
        self.discarded = False
        self.est_alloc = 0

    # stimulus lines

    def idle(self, cycles):
        self.stim.append(f"0 {cycles}")

    def settings(self, reg=None, enable=1, valid=1, hold_done=0, hold_free=0):
        if reg is not None:
            self.reg = reg
        self.stim.append(f"2 {self.reg:08x} {enable} {valid} {hold_done} {hold_free}")

    def reset(self, cycles):
        self.stim.append(f"3 {cycles}")
        self.last_seq = None
        self.discarded = False
        self.est_alloc = 0

    def words(self, tagged):
        for tag, word in tagged:
            self.stim.append(f"1 {tag} {word & 0xFFFFFFFF:08x}")

    # frames as the receive FIFO delivers them: no START, a tag on every word

    @staticmethod
    def tagged(words, end=TAG_GOOD):
        body = words[1:]
        out = [(TAG_HEAD, body[0])] + [(TAG_NEXT, w) for w in body[1:-1]]
        out.append((end, body[-1] if end == TAG_GOOD else 0x1))
        return out

    def frame(self, seq, pilots, estimates, outcome="accept", end=TAG_GOOD, words=None):
        if words is None:
            words = fr.rx_frame(CARRIER, seq, pilots, estimates)
        self.words(self.tagged(words, end))
        if outcome == "accept":
            flags = 0
            if self.last_seq is not None and seq != (self.last_seq + 1) & 0xFFFFFFFF:
                flags |= fr.FLAG_SEQUENCE_GAP
                self.gap += 1
            if self.discarded:
                flags |= fr.FLAG_DISCARDED
            self.accept += 1
            self.last_seq = seq
            self.discarded = False
            mant, exp = cv.to_blocks(cv.covariance(pilots, self.reg))
            self.groups.append((seq, self.reg, self.est_alloc, flags, mant, exp,
                                [w for w in fr.rx_frame(CARRIER, seq, pilots, estimates)[516:772]]))
            self.est_alloc = (self.est_alloc + 1) % 4
        elif outcome == "bad":
            self.bad += 1
            self.discarded = True
        elif outcome == "drop":
            self.drop += 1
            self.discarded = True
        elif outcome == "disabled":
            self.discarded = True
        elif outcome == "lost":
            self.accept += 1
        else:
            raise ValueError(outcome)

    # sample sets

    def random_samples(self, scale=32768):
        pilots = self.rng.integers(-scale, scale, size=(16, 32, 2))
        estimates = self.rng.integers(-32768, 32768, size=(8, 32, 2))
        return pilots, estimates

    def saturating(self):
        pilots = self.rng.choice([-32768, 32767], size=(16, 32, 2))
        pilots[:, :4] = -32768
        pilots[:, 4:8, 0] = -32768
        pilots[:, 4:8, 1] = 32767
        return pilots, self.rng.choice([-32768, 32767], size=(8, 32, 2))

    def rank_deficient(self):
        basis = self.rng.integers(-300, 300, size=(2, 32, 2))
        gains = self.rng.integers(-40, 40, size=(16, 2))
        pilots = np.einsum("pk,kac->pac", gains, basis)
        pilots[:, 8:16] = 0
        return pilots, self.rng.integers(-32768, 32768, size=(8, 32, 2))

    def tiny(self):
        return self.rng.integers(-1, 2, size=(16, 32, 2)), self.rng.integers(-2, 2, size=(8, 32, 2))

    def rounding_corners(self, reg):
        # an imaginary part that rounds to +2**23 off the diagonal, so its mirror is the negated
        # saturated mantissa, and a rounding tie below the diagonal of a diagonal block
        pilots = np.zeros((16, 32, 2), dtype=np.int64)
        pilots[0:3, 0, 1] = [-32768, -32768, 1]
        pilots[0:3, 4, 0] = [-32768, -32767, 32767]
        pilots[3, 8, 0] = 32767
        pilots[3, 9] = [5, 128]
        mant, _ = cv.to_blocks(cv.covariance(pilots, reg))
        assert mant[0, 1, 0, 0, 1] == cv.MANT_MAX and mant[1, 0, 0, 0, 1] == -cv.MANT_MAX
        assert mant[2, 2, 1, 0, 1] == 1 - mant[2, 2, 0, 1, 1]
        return pilots, self.rng.integers(-32768, 32768, size=(8, 32, 2))

    # files

    def write(self, stim_path, expect_path):
        with open(stim_path, "w") as handle:
            handle.write("\n".join(self.stim + ["9"]) + "\n")
        mask = (1 << BLOCK_WIDTH) - 1
        lines = [f"{len(self.groups):x} {BLOCK_WIDTH:x}"]
        for seq, reg, est, flags, mant, exp, est_words in self.groups:
            lines.append(f"{seq:08x} {reg:08x} {est:x} {flags:04x}")
            for bi in range(8):
                for bj in range(8):
                    row = [f"{int(exp[bi, bj]) & 0xFF:02x}"]
                    for r in range(4):
                        for c in range(4):
                            re, im = (int(v) for v in mant[bi, bj, r, c])
                            row.append(f"{((im & mask) << BLOCK_WIDTH) | (re & mask):x}")
                    lines.append(" ".join(row))
            lines.append(" ".join(f"{w:08x}" for w in est_words))
        lines.append(f"{self.accept:x} {self.drop:x} {self.bad:x} {self.gap:x}")
        with open(expect_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def build(seed):
    bench = Bench(seed)
    quiet = 6000

    # ordinary groups
    bench.settings(reg=0x0001_0000)
    bench.idle(10)
    bench.frame(100, *bench.random_samples())
    bench.idle(quiet)
    bench.settings(reg=0xFFFF_FFFF)
    bench.frame(101, *bench.saturating())
    bench.idle(quiet)
    bench.settings(reg=0)
    bench.frame(102, *bench.rank_deficient())
    bench.idle(quiet)
    bench.settings(reg=1)
    bench.frame(103, *bench.tiny())
    bench.idle(quiet)

    # discarded frames
    bench.settings(reg=0x0001_0000)
    bench.frame(104, *bench.random_samples(), outcome="bad", end=TAG_BAD)
    bench.idle(50)
    bench.frame(105, *bench.random_samples())
    bench.idle(quiet)
    words = fr.rx_frame(CARRIER, 90, *bench.random_samples())
    bench.frame(90, None, None, outcome="bad", words=words[:700] + words[-1:])
    bench.idle(20)
    bench.frame(91, None, None, outcome="bad", words=words[:-1] + words[700:])
    bench.idle(20)
    other = fr.rx_frame("B", 92, *bench.random_samples())
    bench.frame(92, None, None, outcome="bad", words=other)
    bench.idle(20)
    bench.frame(106, *bench.random_samples())
    bench.idle(quiet)

    # a link reset in mid-frame, and a frame that simply stops before the next head
    words = fr.rx_frame(CARRIER, 93, *bench.random_samples())
    bench.frame(93, None, None, outcome="bad", end=TAG_BAD, words=words[:301])
    bench.idle(5)
    bench.words(bench.tagged(words[:200] + words[-1:])[:-1])
    bench.bad += 1
    bench.discarded = True
    bench.frame(94, *bench.random_samples())
    bench.idle(quiet)

    # no free pilot slot: the engine takes no problem while three frames arrive
    bench.settings(hold_done=1)
    bench.frame(107, *bench.random_samples())
    bench.idle(1)
    bench.frame(108, *bench.random_samples())
    bench.idle(1)
    bench.frame(109, *bench.random_samples(), outcome="drop")
    bench.idle(2 * quiet)
    bench.settings(hold_done=0)
    bench.idle(2 * quiet)
    bench.frame(110, *bench.random_samples())
    bench.idle(quiet)

    # no free estimate slot: the weight product frees none while five groups arrive
    bench.settings(hold_free=1)
    for seq in range(111, 115):
        bench.frame(seq, *bench.random_samples())
        bench.idle(quiet)
    bench.frame(115, *bench.random_samples(), outcome="drop")
    bench.idle(100)
    bench.settings(hold_free=0)
    bench.idle(100)
    bench.frame(116, *bench.random_samples())
    bench.idle(quiet)

    # chain disabled, then settings not yet delivered
    bench.settings(enable=0)
    bench.frame(117, *bench.random_samples(), outcome="disabled")
    bench.idle(20)
    bench.settings(enable=1, valid=0)
    bench.frame(118, *bench.random_samples())
    bench.idle(3000)
    bench.settings(valid=1)
    bench.idle(quiet)

    # back-to-back pair
    bench.frame(119, *bench.random_samples())
    bench.frame(120, *bench.random_samples())
    bench.idle(2 * quiet)

    # reset while a group is being accumulated, then a frame in the first cycle after it
    bench.frame(121, *bench.random_samples(), outcome="lost")
    bench.idle(2000)
    bench.reset(5)
    bench.frame(122, *bench.random_samples())
    bench.idle(quiet)

    # full rate with uneven spacing
    seq = 123
    for _ in range(6):
        bench.frame(seq, *bench.random_samples())
        seq += 1
        bench.idle(GROUP_PERIOD - 773 + int(bench.rng.integers(-300, 300)))
    bench.idle(quiet)

    # rounding corners of the block conversion
    bench.settings(reg=0x0001_0000)
    bench.frame(seq, *bench.rounding_corners(0x0001_0000))
    bench.idle(quiet)
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    build(args.seed).write(os.path.join(args.out, "stim.txt"), os.path.join(args.out, "expect.txt"))


if __name__ == "__main__":
    main()
