"""Centres of the spare-cell clusters, for the global placement stage.

Reads, on standard input, the lines that flow/gpl.tcl writes after the first
global placement pass:

    core X0 Y0 X1 Y1        the core area, um
    radius R                the distance that a cluster serves, um
    bin B                   the grid that cells are counted on, um
    keepout X0 Y0 X1 Y1     an area where no cluster may stand (SRAMs with
                            their halo, hard blockages, FIFO channels), grown
                            by the cluster's own half size
    cell X Y                the centre of a standard cell of the function

and writes one line 'centre X Y' for each cluster, so that every cell lies
within R of a centre. The choice is a greedy cover: the candidate centres are
the centres of the bins that no keep-out touches, each takes the occupied
bins within R of it, the one that covers most of the bins still uncovered is
taken next, and at the end a centre whose bins are all covered by others is
dropped again, those that cover least first. Every step is in a fixed order,
so the same placement gives the same centres. Exit 1 if a cell's bin cannot
be covered.
"""

import heapq
import math
import sys


def main():
    core = None
    radius = None
    step = None
    keepouts = []
    cells = []
    for number, line in enumerate(sys.stdin, 1):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        try:
            numbers = [float(value) for value in values]
        except ValueError:
            sys.exit(f"spares.py: line {number} not read: {line.strip()}")
        if kind == "core" and len(numbers) == 4:
            core = numbers
        elif kind == "radius" and len(numbers) == 1:
            radius = numbers[0]
        elif kind == "bin" and len(numbers) == 1:
            step = numbers[0]
        elif kind == "keepout" and len(numbers) == 4:
            keepouts.append(numbers)
        elif kind == "cell" and len(numbers) == 2:
            cells.append(numbers)
        else:
            sys.exit(f"spares.py: line {number} not read: {line.strip()}")
    if core is None or radius is None or step is None or not cells:
        sys.exit("spares.py: core, radius, bin and at least one cell are needed")

    x0, y0, x1, y1 = core
    columns = int(math.ceil((x1 - x0) / step))
    rows = int(math.ceil((y1 - y0) / step))

    def bin_of(x, y):
        return (min(columns - 1, max(0, int((x - x0) // step))),
                min(rows - 1, max(0, int((y - y0) // step))))

    def centre(column, row):
        return x0 + (column + 0.5) * step, y0 + (row + 0.5) * step

    occupied = sorted({bin_of(x, y) for x, y in cells})
    occupied_set = set(occupied)

    def free(x, y):
        for kx0, ky0, kx1, ky1 in keepouts:
            if kx0 <= x <= kx1 and ky0 <= y <= ky1:
                return False
        return x0 <= x <= x1 and y0 <= y <= y1

    reach = int(math.ceil(radius / step))
    offsets = [(dx, dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
               if math.hypot(dx * step, dy * step) <= radius]
    covers = {}
    for column in range(columns):
        for row in range(rows):
            if not free(*centre(column, row)):
                continue
            covered = [(column + dx, row + dy) for dx, dy in offsets
                       if (column + dx, row + dy) in occupied_set]
            if covered:
                covers[(column, row)] = covered

    uncovered = set(occupied)
    chosen = []
    heap = [(-len(covered), candidate) for candidate, covered in covers.items()]
    heapq.heapify(heap)
    while uncovered and heap:
        _, candidate = heapq.heappop(heap)
        gain = sum(1 for item in covers[candidate] if item in uncovered)
        if gain == 0:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, candidate))
            continue
        chosen.append(candidate)
        uncovered.difference_update(covers[candidate])
    if uncovered:
        first = sorted(uncovered)[0]
        sys.exit(f"spares.py: {len(uncovered)} bins cannot be covered, first at {centre(*first)}")

    count = {}
    for candidate in chosen:
        for item in covers[candidate]:
            count[item] = count.get(item, 0) + 1
    for candidate in sorted(chosen, key=lambda c: (len(covers[c]), c)):
        if all(count[item] > 1 for item in covers[candidate]):
            chosen.remove(candidate)
            for item in covers[candidate]:
                count[item] -= 1

    for candidate in sorted(chosen, key=lambda c: (c[1], c[0])):
        x, y = centre(*candidate)
        print(f"centre {x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
