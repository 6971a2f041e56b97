#!/usr/bin/env python3
"""Reference model of the Uvite-CTC address map, output order and check bits.

The definitions follow the Uvite-CTC interface document (Address map, Tile
order, Bursts, Check bits) and the Uvite-CTC specification (Data flow).
"""

import argparse
import itertools
import random
import sys

BANKS = 4
ROWS = 8192
COLUMNS = 512
REGION_ROWS = 4096
BURST = 8
MAX_B = 512
MAX_G = 4096


def blocks_per_row(b):
    return (b + 3) // 4


def legal_geometry(b, g):
    return 1 <= b <= MAX_B and 1 <= g <= MAX_G and g * blocks_per_row(b) <= REGION_ROWS


def tile_address(b, region, g, r):
    """Bank and row of tile (g, r) of the frame in a region."""
    return (g + r) % BANKS, REGION_ROWS * region + g * blocks_per_row(b) + r // 4


def sample_address(b, region, pulse, bin_):
    """Bank, row, column and word half (0 even bin, 1 odd bin) of one sample."""
    bank, row = tile_address(b, region, pulse // 32, bin_ // 32)
    return bank, row, 16 * (pulse % 32) + (bin_ % 32) // 2, bin_ % 2


def segment_order(b, g_count, region):
    """Segments in write order, with the row base kept by addition as in the design."""
    row_base = REGION_ROWS * region
    for pulse in range(32 * g_count):
        if pulse and pulse % 32 == 0:
            row_base += blocks_per_row(b)
        g = pulse // 32
        for r in range(b):
            yield pulse, r, (g + r) % BANKS, row_base + r // 4, 16 * (pulse % 32)


def output_order(b, g_count):
    """(pulse, bin, first, last) of every sample in the order the east port sends them."""
    for r in range(b):
        for g in range(g_count):
            for column in range(32):
                for row in range(32):
                    yield 32 * g + row, 32 * r + column, column == 0 and row == 0, column == 31 and row == 31


# (72,64) Hsiao code

def _weight(x):
    return bin(x).count("1")


H = [x for x in range(256) if _weight(x) == 3] + [x for x in range(256) if _weight(x) == 5][:8]


def encode(data):
    check = 0
    for i in range(64):
        if data >> i & 1:
            check ^= H[i]
    return check


def word(even, odd):
    """The 72-bit SDRAM word of two samples: even bin, odd bin, check bits."""
    data = (odd & 0xFFFFFFFF) << 32 | (even & 0xFFFFFFFF)
    return encode(data) << 64 | data


def syndrome(word72):
    return (word72 >> 64) ^ encode(word72 & (1 << 64) - 1)


def decode(word72):
    """Returns (data, kind) with kind 'clean', 'corrected' or 'uncorrectable'."""
    data = word72 & (1 << 64) - 1
    syndrome_ = syndrome(word72)
    if syndrome_ == 0:
        return data, "clean"
    if syndrome_ in H:
        return data ^ 1 << H.index(syndrome_), "corrected"
    if _weight(syndrome_) == 1:
        return data, "corrected"
    return data, "uncorrectable"


# checks

def check_code_columns():
    assert len(H) == 64 and len(set(H)) == 64
    assert H[:5] == [7, 11, 13, 14, 19] and H[56:] == [31, 47, 55, 59, 61, 62, 79, 87]
    assert all(_weight(h) % 2 == 1 for h in H)
    assert not set(H) & {1 << j for j in range(8)}


def check_single_errors(words):
    for data in words:
        good = encode(data) << 64 | data
        assert decode(good) == (data, "clean")
        for bit in range(72):
            assert decode(good ^ 1 << bit) == (data, "corrected"), (hex(data), bit)


def check_double_errors(words):
    for data in words:
        good = encode(data) << 64 | data
        for first, second in itertools.combinations(range(72), 2):
            assert decode(good ^ 1 << first ^ 1 << second)[1] == "uncorrectable", (hex(data), first, second)


def check_word_layout():
    w = word(0x12345678, 0x9ABCDEF0)
    assert w & 0xFFFFFFFF == 0x12345678 and w >> 32 & 0xFFFFFFFF == 0x9ABCDEF0
    assert w >> 64 == encode(0x9ABCDEF012345678)


def check_tiles_unique(b, g_count):
    """Every tile of both regions gets its own bank and row, inside the SDRAM."""
    seen = bytearray(BANKS * ROWS)
    for region in (0, 1):
        for g in range(g_count):
            for r in range(b):
                bank, row = tile_address(b, region, g, r)
                assert 0 <= row < ROWS and REGION_ROWS * region <= row < REGION_ROWS * (region + 1), (b, g_count, g, r)
                assert not seen[bank * ROWS + row], ("tile collision", b, g_count, region, g, r)
                seen[bank * ROWS + row] = 1


def check_map_exhaustive():
    for b in range(1, MAX_B + 1):
        largest = REGION_ROWS // blocks_per_row(b)
        assert legal_geometry(b, largest) and not legal_geometry(b, largest + 1)
        for g_count in {1, min(largest, MAX_G)}:
            check_tiles_unique(b, g_count)


def check_map_random(count, rng):
    for _ in range(count):
        b = rng.randint(1, MAX_B)
        check_tiles_unique(b, rng.randint(1, REGION_ROWS // blocks_per_row(b)))


def check_columns_in_tile():
    """Within a tile, every sample has its own word half, and the words fill the row once."""
    places = {sample_address(1, 0, pulse, bin_)[2:] for pulse in range(32) for bin_ in range(32)}
    assert places == {(column, half) for column in range(COLUMNS) for half in (0, 1)}


def check_samples_small():
    """Sample-level uniqueness over both regions for small geometries."""
    for b in range(1, 9):
        for g_count in range(1, 4):
            places = {sample_address(b, region, pulse, bin_)
                      for region in (0, 1) for pulse in range(32 * g_count) for bin_ in range(32 * b)}
            assert len(places) == 2 * 1024 * b * g_count, (b, g_count)


def check_bursts():
    """Two column commands of eight words cover a segment, aligned so that no burst wraps."""
    for pulse in range(32):
        start = 16 * pulse
        bursts = [range(start + 8 * k, start + 8 * k + BURST) for k in (0, 1)]
        assert all(burst.start % BURST == 0 and burst.stop <= COLUMNS for burst in bursts)
        assert sorted(itertools.chain(*bursts)) == [sample_address(1, 0, pulse, bin_)[2] for bin_ in range(0, 32, 2)]


def check_segment_order(rng):
    for b, g_count in [(1, 1), (3, 2), (5, 3), (7, 2), (512, 8)] + [(rng.randint(1, 40), rng.randint(1, 5)) for _ in range(20)]:
        for region in (0, 1):
            for pulse, r, bank, row, column in segment_order(b, g_count, region):
                assert (bank, row, column, 0) == sample_address(b, region, pulse, 32 * r)


def check_output_order():
    for b, g_count in [(1, 1), (2, 3), (5, 2)]:
        order = list(output_order(b, g_count))
        assert len(order) == len({(p, x) for p, x, _, _ in order}) == 1024 * b * g_count
        assert sum(first for *_, first, _ in order) == sum(last for *_, last in order) == b * g_count
        assert order[0][:2] == (0, 0) and order[1][:2] == (1, 0) and order[32][:2] == (0, 1)
        tiles = [(p // 32, x // 32) for p, x, first, _ in order if first]
        assert tiles == [(g, r) for r in range(b) for g in range(g_count)]


def check_register_defaults():
    """Reset values of the timing registers against the SDRAM they are meant for."""
    timing0, timing1, timing2, mode = 0x0705_2222, 0x030C_0207, 0x0005_080C, 0x0033
    t_rcd, t_rp, t_rrd, t_wr = (timing0 >> s & 0xF for s in (0, 4, 8, 12))
    t_ras, t_rc = timing0 >> 16 & 0x1F, timing0 >> 24 & 0x1F
    t_refi = timing1 >> 16 & 0xFFF
    t_rtw, rd_latency = timing2 & 0x1F, timing2 >> 16 & 0xF
    cas_latency = mode >> 4 & 0x7
    assert (t_rcd, t_rp, t_rrd, t_wr, t_ras, t_rc) == (2, 2, 2, 2, 5, 7)
    assert mode & 0x7 == 3 and not mode & 0x8
    assert t_rtw >= cas_latency + BURST + 1 and rd_latency >= cas_latency
    assert t_rc >= t_ras + t_rp
    assert ROWS * t_refi * 10e-9 <= 64e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="run the self-tests")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.check:
        parser.print_help()
        return 0

    rng = random.Random(args.seed)
    words = [0, (1 << 64) - 1, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA] + [rng.getrandbits(64) for _ in range(60)]
    checks = [
        ("code columns", check_code_columns),
        ("word layout", check_word_layout),
        ("single errors corrected", lambda: check_single_errors(words)),
        ("double errors uncorrectable", lambda: check_double_errors(words[:24])),
        ("columns in a tile", check_columns_in_tile),
        ("bursts", check_bursts),
        ("samples unique, small geometries", check_samples_small),
        ("tiles unique, every B at extreme G", check_map_exhaustive),
        ("tiles unique, random geometries", lambda: check_map_random(200, rng)),
        ("segment order and row base", lambda: check_segment_order(rng)),
        ("output order", check_output_order),
        ("register defaults", check_register_defaults),
    ]
    passed = failed = 0
    for name, check in checks:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
