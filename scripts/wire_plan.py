#!/usr/bin/env python3
"""Plan repeaters for the top's long nets along its free bands and channels.

The top's free area is an L of bands and channels around four slices and
two memories. Design repair buffers a long net along a Steiner tree that
crosses the slices, and legalization then pushes its buffers off the slices
to their edges, so a net can run several times its length. This script
routes each long net on a grid over the free area alone, as a tree grown
from its driver one sink at a time (the nearest first), and places a
repeater wherever the tree's wire from the last repeater reaches a set
length. Design repair then sees only short nets.

Input, one line each (um):
  core X1 Y1 X2 Y2
  row X1 Y1 X2 Y2           a row of cell sites
  block X1 Y1 X2 Y2         area that takes no repeater (slice, memory, channel)
  net ID DX DY SID SX SY SID SX SY ...   driver, then sinks
Output, one line each:
  buffer NET BUF X Y PARENT    PARENT is a buffer ID or "-" for the driver
  sink NET SID PARENT          sink driven by that buffer ("-": left as is)

The script exits 2 on an input line it cannot parse, and 3 when a pin has
no free grid point within reach or a sink cannot be reached.
"""

import argparse
import collections
import heapq
import math
import sys


class Grid:
    """Free grid points at a fixed pitch over the core"""

    def __init__(self, core, rows, blocks, pitch, clearance):
        self.pitch = pitch
        self.x0 = core[0] + pitch / 2
        self.y0 = core[1] + pitch / 2
        self.nx = int((core[2] - core[0]) // pitch)
        self.ny = int((core[3] - core[1]) // pitch)
        self.free = bytearray(self.nx * self.ny)
        in_row = bytearray(self.nx * self.ny)
        for x1, y1, x2, y2 in rows:
            for j in range(self.ny):
                y = self.y0 + j * pitch
                if y1 <= y < y2:
                    for i in range(self.nx):
                        if x1 + clearance <= self.x0 + i * pitch <= x2 - clearance:
                            in_row[j * self.nx + i] = 1
        for j in range(self.ny):
            y = self.y0 + j * pitch
            for i in range(self.nx):
                x = self.x0 + i * pitch
                if in_row[j * self.nx + i] and not any(x1 - clearance < x < x2 + clearance and y1 - clearance < y < y2 + clearance
                           for x1, y1, x2, y2 in blocks):
                    self.free[j * self.nx + i] = 1

    def point(self, node):
        j, i = divmod(node, self.nx)
        return self.x0 + i * self.pitch, self.y0 + j * self.pitch

    def nearest(self, x, y, reach):
        """Nearest free grid point to (x, y) within reach um, else None"""
        ci = round((x - self.x0) / self.pitch)
        cj = round((y - self.y0) / self.pitch)
        steps = int(reach / self.pitch) + 1
        best = None
        for r in range(steps + 1):
            for j in range(cj - r, cj + r + 1):
                for i in range(ci - r, ci + r + 1):
                    if max(abs(i - ci), abs(j - cj)) != r:
                        continue
                    if 0 <= i < self.nx and 0 <= j < self.ny and self.free[j * self.nx + i]:
                        px, py = self.x0 + i * self.pitch, self.y0 + j * self.pitch
                        d = abs(px - x) + abs(py - y)
                        if best is None or d < best[0]:
                            best = (d, j * self.nx + i)
            if best is not None and best[0] <= r * self.pitch:
                break
        if best is None or best[0] > reach:
            return None
        return best[1]

    def neighbours(self, node):
        j, i = divmod(node, self.nx)
        if i > 0 and self.free[node - 1]:
            yield node - 1
        if i < self.nx - 1 and self.free[node + 1]:
            yield node + 1
        if j > 0 and self.free[node - self.nx]:
            yield node - self.nx
        if j < self.ny - 1 and self.free[node + self.nx]:
            yield node + self.nx


def path_to_tree(grid, start, tree, usage, capacity):
    """Cheapest grid path from start to any node of tree, start first.

    A node costs more the more planned nets already pass it, so that the
    routes of a bus spread over the width of a band instead of all taking
    the shortest way along a block's edge."""
    if start in tree:
        return [start]
    cost = {start: 0.0}
    parent = {start: None}
    heap = [(0.0, start)]
    while heap:
        here, node = heapq.heappop(heap)
        if here > cost[node]:
            continue
        if node in tree:
            path = [node]
            while parent[path[-1]] is not None:
                path.append(parent[path[-1]])
            return path[::-1]
        for other in grid.neighbours(node):
            step = 1.0 + (usage.get(other, 0) / capacity) ** 2
            if here + step < cost.get(other, math.inf):
                cost[other] = here + step
                parent[other] = node
                heapq.heappush(heap, (here + step, other))
    return None


def distances(grid, start):
    dist = {start: 0}
    queue = collections.deque([start])
    while queue:
        node = queue.popleft()
        for other in grid.neighbours(node):
            if other not in dist:
                dist[other] = dist[node] + 1
                queue.append(other)
    return dist


def plan_net(grid, driver, sinks, spacing, reach, usage, capacity):
    """Repeaters of one net: list of (id, x, y, parent) and sink -> parent"""
    root = grid.nearest(*driver, reach)
    if root is None:
        raise LookupError("driver at (%.2f, %.2f) has no free grid point" % driver)
    sink_nodes = {}
    for sid, x, y in sinks:
        node = grid.nearest(x, y, reach)
        if node is None:
            raise LookupError("sink %s at (%.2f, %.2f) has no free grid point" % (sid, x, y))
        sink_nodes.setdefault(node, []).append(sid)

    # Tree grown from the driver, nearest sinks first
    dist = distances(grid, root)
    up = {root: None}
    for node in sorted(sink_nodes, key=lambda n: dist.get(n, math.inf)):
        if node not in dist:
            raise LookupError("sink at (%.2f, %.2f) cannot be reached" % grid.point(node))
        path = path_to_tree(grid, node, up, usage, capacity)
        # path runs from the sink to a tree node
        for child, parent in zip(path, path[1:]):
            if child not in up:
                up[child] = parent

    for node in up:
        usage[node] = usage.get(node, 0) + 1

    down = collections.defaultdict(list)
    for node, parent in up.items():
        if parent is not None:
            down[parent].append(node)

    # Walk down from the root; a repeater where the wire since the last one
    # reaches the spacing. Each sink hangs on the last repeater above it.
    buffers = []
    sink_parent = {}
    limit = max(1, int(round(spacing / grid.pitch)))
    stack = [(root, "-", 0)]
    while stack:
        node, parent, run = stack.pop()
        if run >= limit and node != root:
            bid = len(buffers)
            x, y = grid.point(node)
            buffers.append((bid, x, y, parent))
            parent, run = bid, 0
        for sid in sink_nodes.get(node, []):
            sink_parent[sid] = parent
        for child in down[node]:
            stack.append((child, parent, run + 1))
    return buffers, sink_parent


def fail(message, code):
    print("wire_plan: " + message, file=sys.stderr)
    sys.exit(code)


def read_input(stream):
    core, rows, blocks, nets = None, [], [], []
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "core" and len(fields) == 5:
                core = tuple(map(float, fields[1:]))
            elif fields[0] == "row" and len(fields) == 5:
                rows.append(tuple(map(float, fields[1:])))
            elif fields[0] == "block" and len(fields) == 5:
                blocks.append(tuple(map(float, fields[1:])))
            elif fields[0] == "net" and len(fields) >= 7 and (len(fields) - 4) % 3 == 0:
                sinks = [(fields[k], float(fields[k + 1]), float(fields[k + 2]))
                         for k in range(4, len(fields), 3)]
                nets.append((fields[1], (float(fields[2]), float(fields[3])), sinks))
            else:
                raise ValueError
        except ValueError:
            fail("cannot parse line %d: %s" % (number, line.rstrip()), 2)
    if core is None:
        fail("no core line", 2)
    if not rows:
        fail("no row line", 2)
    return core, rows, blocks, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=5.4, help="grid pitch, um")
    parser.add_argument("--clearance", type=float, default=2.5,
                        help="least distance of a repeater from a block, um")
    parser.add_argument("--spacing", type=float, default=60.0,
                        help="wire between repeaters, um")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="farthest a pin may lie from its grid point, um")
    parser.add_argument("--capacity", type=float, default=40.0,
                        help="planned nets through a grid point at which its cost has doubled")
    args = parser.parse_args()

    with open(args.input) as stream:
        core, rows, blocks, nets = read_input(stream)
    grid = Grid(core, rows, blocks, args.pitch, args.clearance)
    total = 0
    usage = {}
    with open(args.output, "w") as out:
        for net, driver, sinks in nets:
            try:
                buffers, sink_parent = plan_net(grid, driver, sinks, args.spacing, args.reach,
                                                 usage, args.capacity)
            except LookupError as error:
                fail("net %s: %s" % (net, error), 3)
            for bid, x, y, parent in buffers:
                out.write("buffer %s %d %.3f %.3f %s\n" % (net, bid, x, y, parent))
            for sid, parent in sink_parent.items():
                out.write("sink %s %s %s\n" % (net, sid, parent))
            total += len(buffers)
    print("wire_plan: %d nets, %d repeaters" % (len(nets), total))


if __name__ == "__main__":
    main()
