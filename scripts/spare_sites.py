#!/usr/bin/env python3
"""Pick the spare-cell group sites from the globally placed design.

Reads the cell and pin table that flow/spare_cells.tcl writes and chooses the
fewest group sites it can find such that every cell, pin and free row place
lies within the radius of one, then moves each site into the logic around it.
The spare flip-flops are chosen apart for each clock domain, among clusters
of that domain's registers. Writes one line per group (group, index, x, y in
um) and one per flip-flop (flop, index, x, y, domain, clock net, registers of
the domain within the cluster reach).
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
                cells.append((float(fields[3]), float(fields[4]), fields[5], fields[6]))
            else:
                raise SystemExit('spare_sites: unknown line in %s: %s' % (path, line.strip()))
    if core is None or not cells:
        raise SystemExit('spare_sites: %s holds no core or no cells' % path)
    return cells, macros, keepouts, core


def manhattan(sites, others):
    return (numpy.abs(sites[:, None, 0] - others[None, :, 0])
            + numpy.abs(sites[:, None, 1] - others[None, :, 1]))


def moved_to_densest(chosen, reach, count):
    moved = False
    for position in range(len(chosen)):
        rest = chosen[:position] + chosen[position + 1:]
        alone = ~reach[rest].any(axis=0) if rest else numpy.ones(reach.shape[1], dtype=bool)
        options = numpy.flatnonzero(reach[:, alone].all(axis=1))
        best = int(options[numpy.argmax(count[options])])
        if count[best] > count[chosen[position]]:
            chosen[position] = best
            moved = True
    return moved


def merged(chosen, reach, count):
    """Two flops give way to one where a place reaches all that they alone
    reach."""
    for first in range(len(chosen)):
        for second in range(first + 1, len(chosen)):
            rest = [index for position, index in enumerate(chosen) if position not in (first, second)]
            alone = ~reach[rest].any(axis=0) if rest else numpy.ones(reach.shape[1], dtype=bool)
            options = numpy.flatnonzero(reach[:, alone].all(axis=1))
            if len(options):
                chosen[:] = rest + [int(options[numpy.argmax(count[options])])]
                return True
    return False


def pick_flops(cells, domain, clear, radius, arguments):
    """Spare flops of one domain: a cover of its registers by the pick radius
    from places among them."""
    targets = numpy.array([[x, y] for x, y, own, _ in cells if own == domain])
    hosts = [(x, y, net) for x, y, own, net in cells if own == domain and net != '-']
    if not hosts:
        raise SystemExit('spare_sites: %s has no register that a spare flop can join' % domain)
    host_places = numpy.array([[x, y] for x, y, _ in hosts])
    host_nets = numpy.array([net for _, _, net in hosts])
    nets, shares = numpy.unique(host_nets, return_counts=True)
    trunk = nets[numpy.argmax(shares)]

    # Candidate places on a 10 um grid up to 20 um around the registers. A
    # flop is a single cell, so it keeps out of the clock unit's region but
    # not the margin that a group keeps.
    step = 10.0
    offsets = numpy.array([[dx, dy] for dx in numpy.arange(-2, 3) * step for dy in numpy.arange(-2, 3) * step])
    places = ((numpy.round(targets / step) * step)[:, None, :] + offsets[None, :, :]).reshape(-1, 2)
    places = numpy.unique(places, axis=0)
    places = numpy.array([place for place in places if clear(*place, margin=0.0)])

    # Each place counts the registers of the domain within the reach and
    # takes the clock net that most of the joinable ones there share, or
    # the domain's widest net where none is near.
    count = (manhattan(places, targets) <= arguments.cluster_reach).sum(axis=1)
    near = manhattan(places, host_places) <= arguments.cluster_reach
    sharing_most = numpy.zeros(len(places), dtype=int)
    clock_nets = numpy.full(len(places), trunk, dtype=object)
    for net in nets:
        sharing = near[:, host_nets == net].sum(axis=1)
        better = sharing > sharing_most
        sharing_most[better] = sharing[better]
        clock_nets[better] = net
    usable = count >= arguments.neighbours
    places, count, clock_nets = places[usable], count[usable], clock_nets[usable]
    reach = manhattan(places, targets) <= radius
    if not reach.any(axis=0).all():
        lost = targets[~reach.any(axis=0)][0]
        raise SystemExit('spare_sites: %s register at (%.1f, %.1f) has no place for a spare flop within %.0f um'
                         % (domain, lost[0], lost[1], radius))

    # Places with a leaf cluster's worth of registers cover first, the rest only
    # what they cannot reach; among equal gains the denser place wins.
    uncovered = numpy.ones(len(targets), dtype=bool)
    chosen = []
    for floor in (arguments.cluster_size, arguments.neighbours):
        allowed = count >= floor
        while True:
            gain = reach[:, uncovered].sum(axis=1) * allowed
            if not uncovered.any() or gain.max() == 0:
                break
            best = numpy.flatnonzero(gain == gain.max())
            chosen.append(int(best[numpy.argmax(count[best])]))
            uncovered &= ~reach[chosen[-1]]

    # a flop goes where the others cover all it reaches, then each moves to
    # the densest place that still covers what it alone covers, until no
    # flop goes
    while True:
        for index in sorted(chosen, key=lambda index: count[index]):
            rest = [other for other in chosen if other != index]
            if rest and reach[rest].any(axis=0).all():
                chosen = rest
                break
        else:
            if moved_to_densest(chosen, reach, count) or merged(chosen, reach, count):
                continue
            break
    return [(places[index][0], places[index][1], clock_nets[index], count[index]) for index in chosen]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('sites')
    parser.add_argument('--radius', type=float, required=True)
    parser.add_argument('--step', type=float, default=20.0)
    parser.add_argument('--macro-halo', type=float, default=20.0)
    parser.add_argument('--keepout-margin', type=float, default=40.0)
    parser.add_argument('--cluster-reach', type=float, required=True)
    parser.add_argument('--cluster-size', type=int, required=True)
    parser.add_argument('--neighbours', type=int, required=True)
    arguments = parser.parse_args()

    cells, macros, keepouts, core = read_table(arguments.table)
    step = arguments.step
    radius = arguments.radius

    logic = numpy.array([[x, y] for x, y, _, _ in cells])
    halo = arguments.macro_halo

    def clear(x, y, margin=arguments.keepout_margin):
        return (all(not (left - halo < x < right + halo and bottom - halo < y < top + halo)
                    for left, bottom, right, top in macros)
                and all(not (left - margin < x < right + margin and bottom - margin < y < top + margin)
                        for left, bottom, right, top in keepouts))

    # free places for a site, in the rows and clear of the SRAMs
    free = numpy.array([[x, y] for y in numpy.arange(core[1] + step / 2, core[3], step)
                        for x in numpy.arange(core[0] + step / 2, core[2], step) if clear(x, y)])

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

    flops = []
    for domain in sorted({cell[2] for cell in cells} - {'-'}):
        flops += [(domain, *flop) for flop in pick_flops(cells, domain, clear, radius, arguments)]

    with open(arguments.sites, 'w') as out:
        for index, (x, y) in enumerate(sites):
            out.write('group %d %.2f %.2f\n' % (index, x, y))
        for index, (domain, x, y, net, count) in enumerate(flops):
            out.write('flop %d %.2f %.2f %s %s %d\n' % (index, x, y, domain, net, count))

    distance = manhattan(sites, points).min(axis=0)
    print('spare_sites: %d groups, every cell and free place within %.1f um of a site (radius %.0f)'
          % (len(sites), distance.max(), radius))
    for domain in sorted({flop[0] for flop in flops}):
        counts = [flop[4] for flop in flops if flop[0] == domain]
        print('spare_sites: %s, %d flops, %d to %d registers of the domain within %.0f um'
              % (domain, len(counts), min(counts), max(counts), arguments.cluster_reach))
    return 0


if __name__ == '__main__':
    sys.exit(main())
