import argparse

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

# stock grid and the sign-off analysis' resistance table for the kit
STRAP_PITCH_UM = 5.4
STRAP_OFFSET_UM = 0.3
M5_OHMS_SQ, M5_WIDTH_UM = 0.463, 0.12
M6_OHMS_SQ, M6_WIDTH_UM = 0.380, 0.288
M1_OHMS_SQ, M2_OHMS_SQ, RAIL_WIDTH_UM, RAIL_PITCH_UM = 1.268, 0.832, 0.018, 0.54
V2_OHMS, V3_OHMS, V4_OHMS, V5_OHMS = 17.2, 17.2, 11.8, 11.8

# feed lattice
BUMP_PITCH_UM = 50.0
PAD_HALF_UM = 8.0


def segment_resistances():
    m5 = M5_OHMS_SQ * STRAP_PITCH_UM / M5_WIDTH_UM
    m6 = M6_OHMS_SQ * STRAP_PITCH_UM / M6_WIDTH_UM
    v5 = V5_OHMS / 2
    stack = V2_OHMS / 3 + V3_OHMS / 2 + V4_OHMS / 2
    rail_per_um = 1 / (RAIL_WIDTH_UM / M1_OHMS_SQ + RAIL_WIDTH_UM / M2_OHMS_SQ)
    rails_per_cell = STRAP_PITCH_UM / RAIL_PITCH_UM
    # the rails of one strap pitch, each with a stack at both ends, lumped between neighbouring M5 straps
    rails = (rail_per_um * STRAP_PITCH_UM + 2 * stack) / rails_per_cell
    return m5, m6, v5, stack, rails


def solve_net(die_um, margin_um, first_bump_um, amps_per_um2):
    m5, m6, v5, _, rails = segment_resistances()
    coords = np.arange(margin_um + STRAP_OFFSET_UM, die_um - margin_um, STRAP_PITCH_UM)
    count = len(coords)
    lower = lambda i, j: i * count + j
    upper = lambda i, j: count * count + i * count + j
    size = 2 * count * count

    rows, cols, values = [], [], []

    def join(a, b, ohms):
        rows.extend([a, b, a, b])
        cols.extend([a, b, b, a])
        values.extend([1 / ohms, 1 / ohms, -1 / ohms, -1 / ohms])

    for i in range(count):
        for j in range(count):
            join(lower(i, j), upper(i, j), v5)
            if j + 1 < count:
                join(lower(i, j), lower(i, j + 1), m5)
            if i + 1 < count:
                join(upper(i, j), upper(i + 1, j), m6)
                join(lower(i, j), lower(i + 1, j), rails)

    # a bump whose centre lies on the die feeds every strap of its net that crosses its pad, at the strap point
    # nearest the pad's centre
    held = np.zeros(size)
    bumps = np.arange(first_bump_um, die_um, BUMP_PITCH_UM)
    for bump_x in bumps:
        i = int(np.argmin(abs(coords - bump_x)))
        stub = max(abs(coords[i] - bump_x) / STRAP_PITCH_UM * m6, 1e-3)
        for bump_y in bumps:
            for j in np.nonzero(abs(coords - bump_y) <= PAD_HALF_UM)[0]:
                held[upper(i, j)] += 1 / stub

    matrix = sparse.csr_matrix((values, (rows, cols)), shape=(size, size)) + sparse.diags(held)
    current = np.zeros(size)
    current[: count * count] = amps_per_um2 * STRAP_PITCH_UM ** 2
    volts = linalg.spsolve(matrix.tocsc(), current)
    return coords, volts[: count * count].reshape(count, count), len(bumps) ** 2


def main():
    parser = argparse.ArgumentParser(description="static drop of the stock asap7 grid under the bump lattice")
    parser.add_argument("dies", nargs="+", type=float, help="square die edges in um")
    parser.add_argument("--margin", type=float, default=1.0, help="core margin in um")
    parser.add_argument("--density", type=float, default=1.6, help="power density in W/mm2")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--interior", type=float, default=100.0, help="edge band left out of the interior figures, um")
    args = parser.parse_args()

    amps_per_um2 = args.density * 1e-6 / args.volts
    m5, m6, v5, stack, rails = segment_resistances()
    print(f"segments a strap pitch: M5 {m5:.2f} ohm, M6 {m6:.2f} ohm, V5 {v5:.2f} ohm, "
          f"M2 to M5 stack {stack:.2f} ohm, rails lumped {rails:.2f} ohm")
    print(f"current a bump cell: {amps_per_um2 * BUMP_PITCH_UM ** 2 * 1e3:.2f} mA")

    for die in args.dies:
        coords, vdd, vdd_bumps = solve_net(die, args.margin, BUMP_PITCH_UM / 2, amps_per_um2)
        _, vss, vss_bumps = solve_net(die, args.margin, BUMP_PITCH_UM, amps_per_um2)
        combined = vdd + vss
        worst = np.unravel_index(np.argmax(combined), combined.shape)
        above = (combined > 0.05 * args.volts).mean()
        print(f"die {die:g} um: bumps VDD {vdd_bumps} VSS {vss_bumps}; worst VDD {vdd.max() * 1e3:.1f} mV, "
              f"VSS {vss.max() * 1e3:.1f} mV, combined {combined.max() * 1e3:.1f} mV "
              f"({combined.max() / args.volts * 100:.1f}%) at ({coords[worst[0]]:.0f}, {coords[worst[1]]:.0f}) um; "
              f"{above * 100:.0f}% of strap crossings above 5%")
        inside = (coords > args.interior) & (coords < die - args.interior)
        if inside.any():
            box = np.ix_(inside, inside)
            print(f"  interior: VDD {vdd[box].max() * 1e3:.1f} mV, VSS {vss[box].max() * 1e3:.1f} mV, "
                  f"combined {combined[box].min() * 1e3:.1f} to {combined[box].max() * 1e3:.1f} mV "
                  f"({combined[box].max() / args.volts * 100:.1f}%)")


if __name__ == "__main__":
    main()
