#!/usr/bin/env python3
# ===========================================================================
# write_cases.py: expected results for the testbench
# ===========================================================================

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import copperhead_model as model  # noqa: E402

HEADER = (
    "// {name}: written by model/write_cases.py from the reference model, do not edit\n"
    "// regenerate with: python3 model/write_cases.py tests/cases\n"
)


def write(folder, name, rows, width, notes=()):
    lines = [HEADER.format(name=name)]
    for note in notes:
        lines.append(f"// {note}\n")
    digits = width // 4
    for value, label in rows:
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name}: {label} does not fit {width} bits")
        lines.append(f"{value:0{digits}x}  // {label}\n")
    (folder / name).write_text("".join(lines))


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def registers(folder):
    rows = []
    for reg in model.register_map():
        flags = (1 if reg.read_only else 0) | (0 if reg.reset_known else 2)
        low, high = reg.legal if reg.legal else (0, reg.mask)
        test = high & reg.mask if reg.legal else (0xA5C3_5A3C ^ (reg.offset * 0x01010101)) & reg.mask
        if reg.legal:
            test = low + 6
        word = (flags << 112) | (reg.offset << 96) | (reg.reset << 64) | (reg.mask << 32) | test
        rows.append((word, f"{reg.name}: flags offset reset mask test"))
    rows.append(((0xFFFF << 112), "end"))
    write(folder, "registers.memh", rows, 128,
          ["flags bit 0 read-only, bit 1 reset value not fixed"])

    rows = [(offset, f"unmapped 0x{offset:03x}") for offset in model.unmapped_offsets()]
    rows.append((0xFFFF_FFFF, "end"))
    write(folder, "unmapped.memh", rows, 32)


# ---------------------------------------------------------------------------
# R1: one queue through both rows and two refills
# ---------------------------------------------------------------------------

def fetch_order(folder):
    queue = model.queue_number(5, 2, 1)
    ring_log2 = 5
    count = 56
    lengths = model.random_lengths(101, count)
    rows = [(queue, "queue"), (ring_log2, "ring log2"), (count, "descriptors")]
    for index, length in enumerate(lengths):
        handle = model.tagged_handle(0x51, queue, index, (index * 2654435761) & 0x7FFF)
        rows.append((model.descriptor(length, handle), f"grant {index}"))
    write(folder, "fetch_order.memh", rows, 64,
          ["expected grant order of the queue: descriptors in ring order, notified in chunks of 3, 8 and 13"])


# ---------------------------------------------------------------------------
# R2: one credit, four ready classes
# ---------------------------------------------------------------------------

def credits(folder):
    channel = 7
    backlog = 4 * 6
    returns = [1, 0, 1, 3, 0, 2, 255, 0]
    expected = model.credit_schedule(returns, backlog)
    rows = [(channel, "channel"), (backlog, "descriptors notified, six per class"),
            (len(returns), "returns")]
    for count, total in zip(returns, expected):
        rows.append(((count << 16) | total, f"return {count}, then {total} grants in all"))
    write(folder, "credits.memh", rows, 32)


# ---------------------------------------------------------------------------
# DRR shares
# ---------------------------------------------------------------------------

def drr(folder):
    cases = [
        ("class", 9, [512, 1024, 1536, 2048], [1024, 256, 512, 128]),
        ("queue", 10, [2048, 1536, 1024, 512], [512, 128, 1024, 256]),
    ]
    rows = []
    grants = 320
    skip = 40
    # slow enough that one queue can feed 16 grants of a 23.5-grant round
    credit_interval = 32
    for kind, channel, quanta, lengths in cases:
        expected = model.drr_bytes(quanta, lengths, grants, skip)
        max_length = max(lengths)
        assert model.drr_share_holds(expected, quanta, max_length)
        naive = [grants // 4 * length for length in lengths]
        assert not model.drr_share_holds(naive, quanta, max_length)
        rows.append((channel, f"{kind}: channel"))
        rows.append((credit_interval, f"{kind}: cycles between single credits"))
        rows.append((skip, f"{kind}: grants before the window"))
        rows.append((grants, f"{kind}: grants in the window"))
        for k in range(4):
            rows.append((quanta[k], f"{kind}: quantum {k}"))
        for k in range(4):
            rows.append((lengths[k], f"{kind}: length {k}"))
        for k in range(4):
            rows.append((expected[k], f"{kind}: model bytes {k} in the window"))
    write(folder, "drr.memh", rows, 32,
          ["two cases of 15 words: channel, credit interval, skip, window, quanta[4], lengths[4], model bytes[4]"])


# ---------------------------------------------------------------------------
# Class order after a core reset
# ---------------------------------------------------------------------------

def grant_order(folder):
    # quanta at their reset value, so that the first picks after a reset need
    # no register write; unequal lengths keep deficits apart from zero
    quanta = [0x200] * 4
    lengths = [512, 384, 640, 256]
    grants = 40
    order = model.class_round_order(quanta, lengths, grants)
    assert order != model.class_round_order(quanta, lengths, grants, pointer=3)
    assert order[:4] == [0, 1, 2, 3] and order != [k % 4 for k in range(grants)]
    rows = [(grants, "grants compared in each channel")]
    for k in range(4):
        rows.append((quanta[k], f"quantum {k}"))
    for k in range(4):
        rows.append((lengths[k], f"length {k}"))
    for n, klass in enumerate(order):
        rows.append((klass, f"class of grant {n}"))
    write(folder, "grant_order.memh", rows, 32,
          ["count, quanta[4], lengths[4], then the class of each grant of one channel from class pointer 0"])


# ---------------------------------------------------------------------------
# Shaping
# ---------------------------------------------------------------------------

def shaping(folder):
    window = 12800
    cases = [
        ("class at full grant rate", 3, 0, 128, 1024, 256),
        ("class with four queues, debt kept", 0, 0, 64, 1024, 512),
        ("channel with four ready classes", 1, 4, 256, 1024, 512),
    ]
    rows = []
    # CLASS_BURST and CHANNEL_BURST are shared by every class and channel
    assert len({burst for _, _, _, _, burst, _ in cases}) == 1
    for label, channel, klass, rate, burst, length in cases:
        upper = model.shaping_upper_bound(rate, burst, length, window)
        lower = model.shaping_lower_bound(rate, burst, length, window)
        ideal = model.shaped_bytes(rate, burst, length, window)
        assert lower <= ideal <= upper, label
        rows += [
            (channel, f"{label}: channel"),
            (klass, f"{label}: class, 4 means the channel bucket"),
            (rate, f"{label}: rate, bytes per 128 cycles"),
            (burst, f"{label}: burst"),
            (length, f"{label}: length"),
            (window, f"{label}: window, cycles"),
            (upper, f"{label}: most bytes in any window"),
            (lower, f"{label}: least bytes in the window"),
        ]
    write(folder, "shaping.memh", rows, 32,
          ["three cases of 8 words: channel, class, rate, burst, length, window, upper, lower"])


# ---------------------------------------------------------------------------
# Sustained workload
# ---------------------------------------------------------------------------

def workload(folder):
    timing = model.FetchTiming()
    backlog_781 = model.least_backlog(model.REQUIRED_MPS, timing)
    backlog_900 = model.least_backlog(model.PEAK_MPS * 0.999, timing)
    backlog = 8 * math.ceil(backlog_900 / 8)
    ring_log2 = model.ring_log2_for(backlog + 8)
    rate = model.sustained_rate(backlog, timing)
    rows = [
        (int(timing.memory_ns), "memory read latency, ns"),
        (40, "extra random latency, ns"),
        (ring_log2, "ring log2"),
        (backlog, "backlog per queue, whole lines at the 900 M/s least backlog"),
        (backlog_781, "least backlog for 781 M/s"),
        (backlog_900, "least backlog for 900 M/s"),
        (3000, "warm-up, ns"),
        (10000, "window, ns"),
        (781250, "least total rate, grants per ms"),
        (24414, "least rate per channel, grants per ms"),
        (model.BURST_BYTES, "descriptor length"),
        (int(rate * 1000), "model rate at the backlog, grants per ms"),
    ]
    write(folder, "workload.memh", rows, 32,
          [f"read latency {timing.read_cycles} cycles, tracker bound {model.tracker_limit_mps(timing):.0f} M/s"])


def main():
    parser = argparse.ArgumentParser(description="write the testbench's expected results")
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    registers(args.folder)
    fetch_order(args.folder)
    credits(args.folder)
    drr(args.folder)
    grant_order(args.folder)
    shaping(args.folder)
    workload(args.folder)


if __name__ == "__main__":
    main()
