#!/usr/bin/env python3
"""Pick the spare-cell group sites from the globally placed design.

Reads the cell and pin table that flow/spare_cells.tcl writes and chooses the
fewest sites it can find such that every cell, pin and free row place lies
within the radius of one, then moves each site into the logic around it. A
site takes a spare flip-flop of every clock domain that has a register within
the pitch, but for a flop that no register of its domain needs. Writes one
line per group: index, x, y (um) and the domains.
"""

import argparse
import sys

import numpy


def read_table(path):
    cells, macros, keepouts, core = [], [], [], None
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'core':
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == 'macro':
                macros.append([float(value) for value in fields[2:6]])
            elif fields[0] == 'keepout':
                keepouts.append([float(value) for value in fields[2:6]])
            elif fields[0] == 'cell':
                cells.append((float(fields[3]), float(fields[4]), fields[5]))
            else:
                raise SystemExit('spare_sites: unknown line in %s: %s' % (path, line.strip()))
    if core is None or not cells:
        raise SystemExit('spare_sites: %s holds no core or no cells' % path)
    return cells, macros, keepouts, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('sites')
    parser.add_argument('--radius', type=float, required=True)
    parser.add_argument('--pitch', type=float, required=True)
    parser.add_argument('--step', type=float, default=20.0)
    parser.add_argument('--macro-halo', type=float, default=20.0)
    parser.add_argument('--keepout-margin', type=float, default=40.0)
    arguments = parser.parse_args()

    cells, macros, keepouts, core = read_table(arguments.table)
    step = arguments.step
    radius = arguments.radius

    logic = numpy.array([[x, y] for x, y, _ in cells])
    halo = arguments.macro_halo

    def clear(x, y):
        margin = arguments.keepout_margin
        return (all(not (left - halo < x < right + halo and bottom - halo < y < top + halo)
                    for left, bottom, right, top in macros)
                and all(not (left - margin < x < right + margin and bottom - margin < y < top + margin)
                        for left, bottom, right, top in keepouts))

    # free places for a site, in the rows and clear of the SRAMs
    free = numpy.array([[x, y] for y in numpy.arange(core[1] + step / 2, core[3], step)
                        for x in numpy.arange(core[0] + step / 2, core[2], step) if clear(x, y)])

    def manhattan(sites, others):
        return (numpy.abs(sites[:, None, 0] - others[None, :, 0])
                + numpy.abs(sites[:, None, 1] - others[None, :, 1]))

    # Repair, hold and tree buffers come after this and can stand wherever a
    # row is free, so the sites reach the whole placeable area as well as
    # the cells and pins.
    fine = arguments.step / 2
    area = numpy.array([[x, y] for y in numpy.arange(core[1] + fine / 2, core[3], fine)
                        for x in numpy.arange(core[0] + fine / 2, core[2], fine)
                        if all(not (left < x < right and bottom < y < top) for left, bottom, right, top in macros)])
    points = numpy.vstack([logic, area])

    # Cells go into bins of half a step. The bin hardest to reach (the fewest
    # free places within the radius) is covered first, from the place that
    # reaches the most bins still uncovered, which suits cells along channels
    # and strips as well as the open centre.
    keys = numpy.floor((points - [core[0], core[1]]) / (step / 2)).astype(int)
    bins = (numpy.unique(keys, axis=0) + 0.5) * (step / 2) + [core[0], core[1]]
    reach = manhattan(free, bins) <= radius - step / 2
    if not reach.any(axis=0).all():
        raise SystemExit('spare_sites: cells lie beyond %.0f um of every free place' % radius)
    weights = reach.astype(numpy.float32)
    hardness = reach.sum(axis=0)
    uncovered = numpy.ones(len(bins), dtype=bool)
    chosen = []
    while uncovered.any():
        target = numpy.flatnonzero(uncovered)[int(numpy.argmin(hardness[uncovered]))]
        options = numpy.flatnonzero(reach[:, target])
        gain = weights[options] @ uncovered.astype(numpy.float32)
        chosen.append(options[int(numpy.argmax(gain))])
        uncovered &= ~reach[chosen[-1]]

    # Then a site goes wherever one of its nearest neighbours can move to a
    # place that reaches both what the two alone reached, until none can.
    reduced = True
    while reduced:
        reduced = False
        for index in range(len(chosen)):
            rest = chosen[:index] + chosen[index + 1:]
            count = reach[rest].sum(axis=0)
            lost = count == 0
            if not lost.any():
                chosen, reduced = rest, True
                break
            spacing = numpy.abs(free[rest] - free[chosen[index]]).sum(axis=1)
            for neighbour in numpy.argsort(spacing, kind='stable')[:8]:
                needed = lost | (reach[rest[neighbour]] & (count == 1))
                options = numpy.flatnonzero(reach[:, needed].all(axis=1))
                if len(options):
                    rest[neighbour] = options[int(numpy.argmax(weights[options].sum(axis=1)))]
                    chosen, reduced = rest, True
                    break
            if reduced:
                break
    sites = free[chosen]

    # a site that reaches nothing that no other site reaches goes
    def redundant_dropped(sites):
        while True:
            reached = manhattan(sites, points) <= radius
            own = (reached & (reached.sum(axis=0) == 1)).sum(axis=1)
            if own.min() > 0:
                return sites
            sites = numpy.delete(sites, int(numpy.argmin(own)), axis=0)

    # bins are coarse: a cell that its bin's centre misplaced gets a site
    while True:
        left = points[manhattan(sites, points).min(axis=0) > radius]
        if not len(left):
            break
        near = manhattan(free, left) <= radius
        sites = numpy.vstack([sites, free[int(numpy.argmax(near.sum(axis=1)))]])
    sites = redundant_dropped(sites)

    # each site moves to the mean of the cells nearest to it, where that keeps
    # every cell covered, so that groups sit in the logic rather than on the grid
    for _ in range(4):
        nearest = numpy.argmin(manhattan(sites, logic), axis=0)
        moved = sites.copy()
        for index in range(len(sites)):
            own = logic[nearest == index]
            if len(own):
                trial = moved.copy()
                trial[index] = own.mean(axis=0)
                covered = (manhattan(trial, points).min(axis=0) <= radius).all()
                if clear(*trial[index]) and covered:
                    moved = trial
        sites = moved
    sites = redundant_dropped(sites)

    # registers still move in legalization, so a domain counts a step
    # beyond the pitch
    reach_domain = arguments.pitch + step
    registers = {}
    for x, y, domain in cells:
        if domain != '-':
            registers.setdefault(domain, []).append([x, y])
    registers = {domain: numpy.array(places) for domain, places in registers.items()}
    carried = [set() for _ in sites]
    for domain, places in sorted(registers.items()):
        reach = manhattan(sites, places)
        nearest = reach.min(axis=1)
        kept = [index for index in range(len(sites)) if nearest[index] <= reach_domain]
        # A flop whose nearest register of its domain is beyond half the
        # pitch serves few fixes and stretches that domain's clock tree, so
        # it goes wherever every register keeps a flop of its domain within
        # the radius.
        for index in sorted(kept, key=lambda index: -nearest[index]):
            if nearest[index] <= arguments.pitch / 2:
                break
            rest = [other for other in kept if other != index]
            if rest and (reach[rest].min(axis=0) <= radius).all():
                kept = rest
        for index in kept:
            carried[index].add(domain)
    with open(arguments.sites, 'w') as out:
        for index, (x, y) in enumerate(sites):
            out.write('%d %.2f %.2f %s\n' % (index, x, y, ' '.join(sorted(carried[index])) or '-'))

    distance = manhattan(sites, points).min(axis=0)
    print('spare_sites: %d groups, every cell and free place within %.1f um of a site (radius %.0f)'
          % (len(sites), distance.max(), radius))
    return 0


if __name__ == '__main__':
    sys.exit(main())
