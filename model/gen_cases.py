#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from functools import partial
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from nce_model import decode, encode, make_beats, split_blocks

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"
NO_SWITCH = 0xFFFFFFFF
LEARN_RATE = 0x04
BLOCK_SIZE = 0x08


@dataclass
class Case:
    name: str
    packets: list
    learn_rate: int = 4
    block_size: int = 0x10000
    switch_beat: int = NO_SWITCH
    switch_value: int = 0
    switch_address: int = LEARN_RATE
    seed: int = 0
    beats: list = field(default_factory=list)


def random_bases(rng, length):
    return [rng.randrange(4) for _ in range(length)]


def repeated(unit, length):
    return (unit * (length // len(unit) + 1))[:length]


def mixed_bases(rng, length):
    bases = []
    while len(bases) < length:
        kind = rng.randrange(3)
        if kind == 0:
            bases += random_bases(rng, rng.randint(20, 300))
        elif kind == 1:
            unit = random_bases(rng, rng.randint(3, 40))
            bases += repeated(unit, rng.randint(60, 400))
        else:
            bases += [rng.randrange(4)] * rng.randint(10, 200)
    return bases[:length]


def workload_case():
    rng = random.Random(1)
    lengths = (1800, 2400, 1200, 2900, 1500, 2200)
    return Case("workload", [mixed_bases(rng, length) for length in lengths], seed=1)


def homopolymer_case():
    rng = random.Random(2)
    runs = [0] * 180 + [1] * 120 + [2] * 150 + [3] * 100
    alternating = repeated([0, 1], 300) + repeated([2, 3], 100)
    stepped = []
    while len(stepped) < 550:
        first, second = rng.sample(range(4), 2)
        width = rng.randint(2, 5)
        stepped += repeated([first] * width + [second] * width, rng.randint(30, 90))
    return Case("homopolymer", [runs, alternating, stepped[:550]], seed=2)


# The last base of the first block and base `offset` of the second share
# their context up to `order` only, and no earlier base of the second block
# reads that row, which must then read as empty. Base `offset` is an A, so a
# wrong first-decision probability reaches the flush bytes.
def seam_blocks(rng, offset, order):
    opening = [rng.randrange(1, 4)] + random_bases(rng, offset - 1)
    before = opening + [rng.randrange(4)]
    if order < 20:
        before = [rng.randrange(1, 4)] + [0] * (order - offset) + before
    return [before, opening + [0] + random_bases(rng, 1)]


def short_blocks_case():
    rng = random.Random(3)
    packets = [random_bases(rng, length) for _ in range(3) for length in (1, 2, 3, 4, 5)]
    packets += [[0, 0], [0], [0] * 200]
    packets += [random_bases(rng, rng.randint(1, 3)) for _ in range(8)]
    packets.append(random_bases(rng, 300))

    # block seams
    for offset in (1, 2, 3):
        for order in (4, 8, 12, 16, 20):
            packets += seam_blocks(rng, offset, order)
    return Case("short_blocks", packets, seed=3)


def block_size_case():
    rng = random.Random(4)
    packets = [random_bases(rng, length) for length in (10, 37, 38, 100, 250)]
    return Case("block_size", packets, block_size=37, seed=4)


def learn_rate_case():
    rng = random.Random(5)
    lengths = (300, 20 * 16 + 2, 250, 380)
    packets = [mixed_bases(rng, length) for length in lengths]
    switch_beat = -(-lengths[0] // 16) + lengths[1] // 16
    return Case("learn_rate", packets, switch_beat=switch_beat, switch_value=40, seed=5)


def random_case():
    rng = random.Random(6)
    packets = [random_bases(rng, rng.randint(1, 400)) for _ in range(12)]
    return Case("random", packets, learn_rate=255, seed=6)


# A seam whose first block is ended by BLOCK_SIZE. The first block is padded
# at its start to exactly `size` bases, which only changes contexts above
# `order`, and the second block follows in the same packet.
def size_seam_packet(rng, offset, order, size):
    opening = [rng.randrange(1, 4)] + random_bases(rng, offset - 1)
    if order < 20:
        tail = [rng.randrange(1, 4)] + [0] * (order - offset) + opening + [rng.randrange(4)]
    else:
        tail = [0] * (20 - offset) + opening + [rng.randrange(4)]
    before = random_bases(rng, size - len(tail)) + tail
    return before + opening + [0] + random_bases(rng, 1)


# With BLOCK_SIZE 15, block i of a packet starts at beat offset 16 - i, so a
# beat boundary falls on its base i. A packet of 15 j + n bases ends with a
# block ended by TLAST whose base j is on a beat boundary. The seams follow
# with BLOCK_SIZE 32, so a block ended by BLOCK_SIZE ends on a beat boundary.
def starve_case():
    rng = random.Random(7)
    packets = [random_bases(rng, 10)]
    for count in range(1, 9):
        blocks = []
        for i in range(count):
            blocks += random_bases(rng, 15) if i % 2 == 0 else [rng.randrange(4)] * 15
        last = 15 if count == 7 else rng.randint(count + 1, 14)
        packets.append(blocks + ([rng.randrange(4)] * last if count % 2 else random_bases(rng, last)))
    switch_beat = len(make_beats(packets))

    for offset in (1, 2, 3):
        for order in (4, 8, 12, 16, 20):
            packets += seam_blocks(rng, offset, order)
            packets.append(size_seam_packet(rng, offset, order, 32))
    return Case("starve", packets, block_size=15, switch_beat=switch_beat, switch_value=32,
                switch_address=BLOCK_SIZE, seed=7)


# Two full beats, in which BLOCK_SIZE ends block 0 and leaves one to four
# bases of block 1, and a TLAST beat with the rest of block 1.
def size_drain_case(size):
    rng = random.Random(39 - size)
    return Case(f"size_drain_{size}", [random_bases(rng, 40)], block_size=size, seed=39 - size)


# BLOCK_SIZE 15 puts a beat boundary on base i of block i of a packet, and
# block 16 starts on a beat boundary, so every block but the first follows
# a BLOCK_SIZE end. Each block opens with a run of A, which with LEARN_RATE
# 255 makes the words depend on when each weight update lands.
def size_starve_case():
    rng = random.Random(12)
    packets = []
    for _ in range(2):
        bases = []
        for _ in range(16):
            bases += [0] * 11 + random_bases(rng, 4)
        packets.append(bases + [0] * 6 + random_bases(rng, 3))
    return Case("size_starve", packets, learn_rate=255, block_size=15, seed=12)


CASES = (workload_case, homopolymer_case, short_blocks_case, block_size_case, learn_rate_case, random_case, starve_case,
         *(partial(size_drain_case, size) for size in (31, 30, 29, 28)), size_starve_case)


def build(case, models):
    case.beats = make_beats(case.packets, random.Random(case.seed + 100))
    writes = {} if case.switch_beat == NO_SWITCH else {case.switch_beat: case.switch_value}
    rate_writes = writes if case.switch_address == LEARN_RATE else {}
    size_writes = writes if case.switch_address == BLOCK_SIZE else {}
    blocks = list(split_blocks(case.beats, case.block_size, case.learn_rate, rate_writes, size_writes))
    tid0, tid1 = encode(blocks, models)

    # the expected streams must decode back to the input
    decoded = decode(tid0, tid1)
    if [item.block for item in decoded] != blocks:
        raise SystemExit(f"{case.name}: decoded blocks differ from the input")
    return blocks, tid0, tid1


def write_hex(path, lines):
    path.write_text("\n".join([f"// generated by {GENERATOR}"] + lines) + "\n")


def write_case(directory, case, blocks, tid0, tid1):
    bases = sum(len(block.bases) for block in blocks)
    beats = [f"{last:x}{user:x}{data:08x}" for data, user, last in case.beats]
    write_hex(directory / f"{case.name}.beats.hex", beats)

    for tid, words in enumerate((tid0, tid1)):
        lines = [f"{last:x}{keep:02x}{data:016x}" for data, keep, last in words]
        write_hex(directory / f"{case.name}.tid{tid}.hex", lines)

    switch_value = case.learn_rate if case.switch_beat == NO_SWITCH else case.switch_value
    values = (case.learn_rate, case.block_size, len(case.beats), len(tid0), len(tid1),
              case.switch_beat, switch_value, bases, case.switch_address)
    write_hex(directory / f"{case.name}.cfg.hex", [f"{value:08x}" for value in values])
    return bases


README = """\
Testbench cases
===============

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model in ``model/nce_model.py``, with fixed seeds. The files must
not be edited by hand. After a change to the model or to a case, they are
regenerated from the repository root with::

    python3 model/gen_cases.py

The expected streams are made for MODELS = {models}. For another value the
options ``--models`` and ``--out`` are given, the testbench is built against
``nce`` with that value and with the same value of its own ``MODELS``, and
each run is given the folder with ``+cases=``. ``scripts/variants/run.sh``
does this for MODELS = 6 and 7 in ``build/variants``.

Each case NAME has four files. Every ``.hex`` file starts with a ``//`` line
that names the generator, which ``$readmemh`` skips.

=================  ==============================================================
File               Line contents
=================  ==============================================================
NAME.beats.hex     one input beat: TLAST (1 digit), TUSER (1 digit), TDATA (8 digits)
NAME.tid0.hex      one expected word of TID 0: TLAST (1 digit), TKEEP (2 digits),
                   TDATA (16 digits), starting with the abort word after reset
NAME.tid1.hex      the same for TID 1
NAME.cfg.hex       LEARN_RATE, BLOCK_SIZE, beats, TID 0 words, TID 1 words,
                   beat index before which a register is written (FFFFFFFF for
                   none), the value written, bases in the case, the address
                   of the register written (LEARN_RATE or BLOCK_SIZE)
=================  ==============================================================
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", type=int, default=5, choices=(5, 6, 7))
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for make_case in CASES:
        case = make_case()
        blocks, tid0, tid1 = build(case, arguments.models)
        bases = write_case(arguments.out, case, blocks, tid0, tid1)
        print(f"{case.name:<13} {bases:6d} bases {len(blocks):3d} blocks "
              f"{len(tid0):5d} words on TID 0 {len(tid1):5d} words on TID 1")

    (arguments.out / "README.rst").write_text(README.format(models=arguments.models))


if __name__ == "__main__":
    main()
