"""Tests of the repeater plan on a small L of free rows around one block"""

import collections
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "wire_plan.py")

# A 200 x 200 um core with rows everywhere and a block over its north-east
# 150 x 150 um, so the free area is an L of 50 um bands along the west and
# south edges.
LAYOUT = ["core 0 0 200 200"] + ["row 0 %g 200 %g" % (y * 0.27, (y + 1) * 0.27) for y in range(740)] \
    + ["block 50 50 200 200"]


def run(lines, *options):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.txt")
        target = os.path.join(folder, "out.txt")
        with open(source, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, SCRIPT, *options, source, target],
                                capture_output=True, text=True)
        plan = []
        if os.path.exists(target):
            with open(target) as stream:
                plan = stream.read().split("\n")
    return result, [line.split() for line in plan if line]


class WirePlan(unittest.TestCase):

    def test_route_keeps_to_the_bands(self):
        # From the north-west corner to the south-east corner: the route
        # runs down the west band and along the south band, about 360 um.
        result, plan = run(LAYOUT + ["net 7 20 190 0 190 20"], "--spacing", "60")
        self.assertEqual(result.returncode, 0, result.stderr)
        buffers = [line for line in plan if line[0] == "buffer"]
        self.assertGreaterEqual(len(buffers), 5)
        for line in buffers:
            x, y = float(line[3]), float(line[4])
            self.assertFalse(49 < x and 49 < y, "repeater on the block at %s" % line)
        # Each repeater hangs on the driver or an earlier repeater, and the
        # sink on the last one
        seen = {"-"}
        for line in buffers:
            self.assertIn(line[5], seen)
            seen.add(line[2])
        sinks = [line for line in plan if line[0] == "sink"]
        self.assertEqual(sinks, [["sink", "7", "0", buffers[-1][2]]])

    def test_bus_spreads_over_the_band(self):
        # Forty equal nets: without the cost every net puts its repeaters
        # on the same grid points (40 at each); with a capacity of 5 no
        # point takes more than a few.
        nets = ["net %d 20 190 0 190 20" % number for number in range(40)]
        result, plan = run(LAYOUT + nets, "--spacing", "60", "--capacity", "5")
        self.assertEqual(result.returncode, 0, result.stderr)
        points = collections.Counter((line[3], line[4]) for line in plan if line[0] == "buffer")
        self.assertLessEqual(max(points.values()), 10)

    def test_near_sink_stays_on_driver(self):
        result, plan = run(LAYOUT + ["net 1 20 20 0 25 30 1 20 190"], "--spacing", "60")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn(["sink", "1", "0", "-"], plan)

    def test_bad_line_fails(self):
        result, _ = run(LAYOUT + ["net 1 20 20 0 25"])
        self.assertEqual(result.returncode, 2)

    def test_no_rows_fails(self):
        result, _ = run(["core 0 0 200 200", "net 1 20 20 0 25 30"])
        self.assertEqual(result.returncode, 2)

    def test_unreachable_sink_fails(self):
        # A block that cuts the west band off from the south band
        layout = LAYOUT + ["block 0 100 50 110"]
        result, _ = run(layout + ["net 1 20 190 0 190 20"])
        self.assertEqual(result.returncode, 3)

    def test_pin_far_from_free_area_fails(self):
        result, _ = run(LAYOUT + ["net 1 20 20 0 150 150"])
        self.assertEqual(result.returncode, 3)


if __name__ == "__main__":
    unittest.main()
