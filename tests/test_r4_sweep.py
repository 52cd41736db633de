import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ingress, r4_sweep  # noqa: E402

# 172 and 176 PRBs are the bandwidths of the sweep where the last beat of one
# block and the first of the next share a word; 24 and 272 are its ends.
BANDWIDTHS = (24, 172, 176, 272)


def test_example_of_the_review_shares_a_word():
    assert ingress.bin_location(2049)[0] == ingress.bin_location(1)[0] == 1024


def test_stall_leaves_no_stale_write():
    results = r4_sweep.sweep(BANDWIDTHS, stall=True)
    assert len(results) == len(BANDWIDTHS) * (4 + 16 + 36 + 144)
    assert [row for row in results if row[4] or row[5]] == []


def test_hazard_occurs_without_the_stall():
    results = r4_sweep.sweep((172,), stall=False)
    stale = [row for row in results if row[4]]
    assert (172, 12, 9, 1) in [row[:4] for row in stale]
    assert all(row[5] > 0 for row in stale)


def test_sequence_advance_matches_the_recurrence():
    masks = ingress.x2_advance_masks()
    start = ingress.x1_after_advance()
    for init in (1, 0x7FFFFFFF, ingress.c_init(4095, 159, 13), ingress.c_init(0, 0, 0)):
        x2 = sum((bin(mask & init).count("1") & 1) << row for row, mask in enumerate(masks))
        assert ingress.gold_bits(init, 31) == [((start ^ x2) >> n) & 1 for n in range(31)]
