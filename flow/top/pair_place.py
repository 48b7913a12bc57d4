"""Quadratic placement of each bank pair's own cells inside the strip between its banks.

Reads the netlist extract that pair_cells.tcl writes (movable cells with their strip; nets with
movable pins and fixed pin positions), solves the clique-model quadratic placement of each pair's
cells against their fixed pins, then spreads the cells evenly over the strip without changing
their order: by rank in x over the strip's width, and by rank in y within each of a number of
equal-count columns. Writes the lower-left corner of every cell.
"""
import sys
import numpy as np

MAX_NET_PINS = 64
ANCHOR_WEIGHT = 1e-4


def main(extract_path, out_path, columns):
    cells = []          # name, pair, width, height, x, y
    strips = {}         # pair -> x0, y0, x1, y1
    nets = []           # list of pins: ('m', index) or ('f', x, y)
    with open(extract_path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'strip':
                strips[int(fields[1])] = tuple(float(v) for v in fields[2:6])
            elif fields[0] == 'cell':
                cells.append((fields[1], int(fields[2]), float(fields[3]), float(fields[4]),
                              float(fields[5]), float(fields[6])))
            elif fields[0] == 'net':
                pins = []
                for spec in fields[1:]:
                    kind, value = spec.split(':')
                    if kind == 'm':
                        pins.append(('m', int(value)))
                    else:
                        x, y = value.split(',')
                        pins.append(('f', float(x), float(y)))
                nets.append(pins)
            else:
                raise SystemExit(f'pair_place: unparsed line: {line.strip()}')
    if not cells or not strips:
        raise SystemExit('pair_place: no cells or no strips in the extract')

    out = []
    for pair, (x0, y0, x1, y1) in sorted(strips.items()):
        members = [i for i, cell in enumerate(cells) if cell[1] == pair]
        local = {cell: k for k, cell in enumerate(members)}
        n = len(members)
        lap = np.zeros((n, n))
        rhs = np.zeros((n, 2))
        used = 0
        for pins in nets:
            mine = [p for p in pins if p[0] == 'm' and p[1] in local]
            if not mine or len(pins) < 2 or len(pins) > MAX_NET_PINS:
                continue
            used += 1
            weight = 1.0 / (len(pins) - 1)
            # Movable pins of other pairs count as fixed at their start position.
            points = []
            for p in pins:
                if p[0] == 'm' and p[1] in local:
                    points.append(('m', local[p[1]]))
                elif p[0] == 'm':
                    other = cells[p[1]]
                    points.append(('f', other[4], other[5]))
                else:
                    points.append(p)
            for a in range(len(points)):
                for b in range(a + 1, len(points)):
                    pa, pb = points[a], points[b]
                    if pa[0] == 'm' and pb[0] == 'm':
                        i, j = pa[1], pb[1]
                        lap[i, i] += weight
                        lap[j, j] += weight
                        lap[i, j] -= weight
                        lap[j, i] -= weight
                    elif pa[0] == 'm' or pb[0] == 'm':
                        m, fx = (pa, pb) if pa[0] == 'm' else (pb, pa)
                        lap[m[1], m[1]] += weight
                        rhs[m[1]] += weight * np.array([fx[1], fx[2]])
        # A weak pull to the strip's centre keeps cells without fixed pins solvable.
        centre = np.array([(x0 + x1) / 2, (y0 + y1) / 2])
        lap[np.diag_indices(n)] += ANCHOR_WEIGHT
        rhs += ANCHOR_WEIGHT * centre
        solved = np.linalg.solve(lap, rhs)

        # Spreading: x by rank over the width, y by rank within equal-count columns.
        widths = np.array([cells[i][2] for i in members])
        heights = np.array([cells[i][3] for i in members])
        order_x = np.argsort(solved[:, 0], kind='stable')
        new_x = np.empty(n)
        new_x[order_x] = x0 + (np.arange(n) + 0.5) / n * (x1 - x0)
        new_y = np.empty(n)
        for chunk in np.array_split(order_x, columns):
            order_y = chunk[np.argsort(solved[chunk, 1], kind='stable')]
            count = len(order_y)
            new_y[order_y] = y0 + (np.arange(count) + 0.5) / count * (y1 - y0)
        left = np.clip(new_x - widths / 2, x0, x1 - widths)
        bottom = np.clip(new_y - heights / 2, y0, y1 - heights)
        for k, i in enumerate(members):
            out.append(f'{cells[i][0]} {left[k]:.3f} {bottom[k]:.3f}')
        print(f'pair {pair}: {n} cells, {used} nets, quadratic spread x {solved[:, 0].min():.0f} to '
              f'{solved[:, 0].max():.0f} um, y {solved[:, 1].min():.0f} to {solved[:, 1].max():.0f} um')
    with open(out_path, 'w') as f:
        f.write('\n'.join(out) + '\n')


if __name__ == '__main__':
    if len(sys.argv) != 4:
        raise SystemExit('usage: pair_place.py EXTRACT OUT COLUMNS')
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
