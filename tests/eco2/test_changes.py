# ----------------------------------------------------------------------------
# test_changes.py : ECO 2 lane tree against every value of a part
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "eco2"))

import changes


class FakeNetlist:
    def __init__(self):
        self.drivers = {}
        self.loads = {}
        self.places = {}


def build(swap_pair):
    change = changes.Change(FakeNetlist())
    part = "q"
    q = [f"q{bit}" for bit in range(16)]
    pairs = [change.gate("NAND2", [q[2 * k - 1], q[2 * k]], f"eco2_{part}_pair{k}") for k in range(1, 8)]
    first = q[15] if not swap_pair else q[14]
    lows = [change.gate("NOR2", [first, pairs[0]], f"eco2_{part}_low1")]
    lows += [change.gate("NOR2", [pairs[2 * k - 1], pairs[2 * k]], f"eco2_{part}_low{k + 1}") for k in range(1, 4)]
    halves = [change.gate("NAND2", [lows[0], lows[1]], f"eco2_{part}_half1"),
              change.gate("NAND2", [lows[2], lows[3]], f"eco2_{part}_half2")]
    detect = change.gate("NOR2", halves, f"eco2_{part}_detect")
    bit0 = change.gate("INV", [q[0]], f"eco2_{part}_bit0")
    change.gate("NOR2", [bit0, detect], f"eco2_{part}_keep0")
    return change, q


# The tree of the change list passes
change, q = build(swap_pair=False)
changes.check_lane_part(change, "q", q)
print("the lane tree gives r0 or (r == 0x8000) for every value")

# A tree with the sign taken from the wrong bit must fail
change, q = build(swap_pair=True)
try:
    changes.check_lane_part(change, "q", q)
except SystemExit as failure:
    print(f"a wrong tree fails as it must: {failure}")
else:
    sys.exit("a wrong tree passed the check")
