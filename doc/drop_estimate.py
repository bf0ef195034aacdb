import argparse
import sys
from pathlib import Path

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

# cuts of the stock grid's vias (VIA23 1x3, VIA34 1x2, VIA45 1x2, via5_6 1x2)
STACK_OHMS = V2_OHMS / 3 + V3_OHMS / 2 + V4_OHMS / 2
V5_ARRAY_OHMS = V5_OHMS / 2
RAIL_OHMS_UM = 1 / (RAIL_WIDTH_UM / M1_OHMS_SQ + RAIL_WIDTH_UM / M2_OHMS_SQ)

# earlier start at the typical corner with the workload's activity
POWER_MW, SRAM_POWER_MW = 57.5, 34.4
CORE_UM2 = 13385.0
SRAM_UM2 = 8 * 8.36 * 42.0 + 4 * 5.51 * 11.2
HEAVIEST_CELL_UW, HEAVIEST_CELL_UM = 50.5, 1.62
# a rail that ends at a macro's halo runs up to one strap pitch beyond its last stack
STUB_UM = 5.4
# worst cell of the model check, a clock buffer 4.2 um out on a 5.12 um stub beside a descriptor SRAM
CHECKED_CELL_UA, CHECKED_STUB_UM, CHECKED_CENTRE_UM = 43.2, 5.12, 4.2

# feed lattice of the first plan
BUMP_PITCH_UM = 50.0
PAD_HALF_UM = 8.0


def segment_resistances():
    m5 = M5_OHMS_SQ * STRAP_PITCH_UM / M5_WIDTH_UM
    m6 = M6_OHMS_SQ * STRAP_PITCH_UM / M6_WIDTH_UM
    rails_per_cell = STRAP_PITCH_UM / RAIL_PITCH_UM
    # the rails of one strap pitch, each with a stack at both ends, lumped between neighbouring M5 straps
    rails = (RAIL_OHMS_UM * STRAP_PITCH_UM + 2 * STACK_OHMS) / rails_per_cell
    return m5, m6, V5_ARRAY_OHMS, STACK_OHMS, rails


# pin feeds

def hand_terms(amps_per_um2, cell_amps):
    """Drop of one net in each part of the path from a rail up to the held M6 pins, volts."""
    m5, _, v5, stack, _ = segment_resistances()
    crossing = amps_per_um2 * STRAP_PITCH_UM ** 2
    rail_span = amps_per_um2 * RAIL_PITCH_UM * STRAP_PITCH_UM
    span_ohms = RAIL_OHMS_UM * STRAP_PITCH_UM
    return {
        "M5-M6 via": (v5, crossing, v5 * crossing),
        "M5 between M6 straps": (m5, crossing, m5 * crossing / 8),
        "V2-V4 stack": (stack, rail_span, stack * rail_span),
        "M1 and M2 rail between stacks": (span_ohms, rail_span, span_ohms * rail_span / 8),
        "heaviest cell, mid-span": ((span_ohms / 2 + stack) / 2, cell_amps, (span_ohms / 2 + stack) / 2 * cell_amps),
        "heaviest cell, end of stub": (RAIL_OHMS_UM * (STUB_UM - HEAVIEST_CELL_UM / 2) + stack, cell_amps,
                                       (RAIL_OHMS_UM * (STUB_UM - HEAVIEST_CELL_UM / 2) + stack) * cell_amps),
        "model's worst cell on its stub": (RAIL_OHMS_UM * CHECKED_CENTRE_UM + stack, CHECKED_CELL_UA * 1e-6,
                                           (RAIL_OHMS_UM * CHECKED_CENTRE_UM + stack) * CHECKED_CELL_UA * 1e-6),
    }


def solve_patch(amps_per_um2, cell_amps=0.0, stub_um=None, centre_um=None, pitches=5, step_um=0.27):
    """One net of the stock grid over a square of strap pitches, with every M6 node held.

    The patch's edges lie midway between straps, where an even load is symmetric, so they carry no current. The
    cell sits on the rail nearest the patch centre, midway between two straps, or centre_um beyond the last stack
    of a stub that ends stub_um beyond it (at its end by default). The rails of one SRAM's height end with it.
    """
    pitch = STRAP_PITCH_UM
    straps = np.arange(pitches) * pitch
    m6_rows = 0.27 + np.arange(pitches) * pitch
    rail_rows = np.arange(int(np.ceil(-pitch / 2 / RAIL_PITCH_UM)), int((pitches - 0.5) * pitch / RAIL_PITCH_UM) + 1)
    rail_y = rail_rows * RAIL_PITCH_UM
    columns = int(round(pitches * pitch / step_um)) + 1
    rail_x = -pitch / 2 + np.arange(columns) * step_um

    centre_row = int(np.argmin(abs(rail_y - (pitches // 2 + 0.5) * pitch)))
    last_stack = straps[pitches // 2]
    stub_end = last_stack + (stub_um or 0.0)
    stub_rows = set(range(centre_row - 10, centre_row + 11)) if stub_um else set()

    rows, cols, values = [], [], []
    held = []

    def join(a, b, ohms):
        rows.extend([a, b, a, b])
        cols.extend([a, b, b, a])
        values.extend([1 / ohms, 1 / ohms, -1 / ohms, -1 / ohms])

    def rail_node(row, column):
        return row * columns + column

    count = len(rail_y) * columns
    load = []
    for row in range(len(rail_y)):
        for column in range(columns):
            cut = row in stub_rows and rail_x[column] > stub_end + 1e-9
            share = 0.0 if cut else step_um * (0.5 if column in (0, columns - 1) else 1.0)
            load.append(amps_per_um2 * RAIL_PITCH_UM * share)
            if column + 1 < columns and not (row in stub_rows and rail_x[column + 1] > stub_end + 1e-9):
                join(rail_node(row, column), rail_node(row, column + 1), RAIL_OHMS_UM * step_um)

    for x in straps:
        nodes = sorted([(y, "rail", row) for row, y in enumerate(rail_y)] + [(y, "m6", None) for y in m6_rows])
        ids = list(range(count, count + len(nodes)))
        count += len(nodes)
        load.extend([0.0] * len(nodes))
        column = int(round((x - rail_x[0]) / step_um))
        for (y, kind, row), node in zip(nodes, ids):
            if kind == "m6":
                held.append((node, V5_ARRAY_OHMS))
            elif not (row in stub_rows and x > last_stack + 1e-9):
                join(rail_node(row, column), node, STACK_OHMS)
        for (low, *_), (high, *_), a, b in zip(nodes, nodes[1:], ids, ids[1:]):
            join(a, b, M5_OHMS_SQ * (high - low) / M5_WIDTH_UM)

    # the cell's pin is one node tied to the rail under it, as the sign-off analysis ties an instance pin
    pin = count
    count += 1
    load.append(cell_amps)
    if stub_um:
        right = last_stack + centre_um + HEAVIEST_CELL_UM / 2 if centre_um else stub_end
    else:
        right = last_stack + pitch / 2 + HEAVIEST_CELL_UM / 2
    under = np.flatnonzero((rail_x >= right - HEAVIEST_CELL_UM - 1e-9) & (rail_x <= right + 1e-9))
    for column in under:
        join(pin, rail_node(centre_row, column), 1e-3)

    matrix = sparse.csr_matrix((values, (rows, cols)), shape=(count, count))
    ground = np.zeros(count)
    for node, ohms in held:
        ground[node] += 1 / ohms
    # rail cut away beyond a stub: no wire and no load there
    unwired = matrix.diagonal() + ground == 0
    ground[unwired] = 1.0
    volts = linalg.spsolve((matrix + sparse.diags(ground)).tocsc(), np.array(load))
    rails = volts[: len(rail_y) * columns].reshape(len(rail_y), columns)
    inside = (rail_x > straps[1]) & (rail_x < straps[-2])
    return {"pin": volts[pin], "rail_worst": rails[:, inside].max(), "rail_mean": rails[:, inside].mean()}


def pin_feeds(args):
    cell_watts = (POWER_MW - SRAM_POWER_MW) * 1e-3
    logic_um2 = CORE_UM2 - SRAM_UM2
    amps_per_um2 = cell_watts / logic_um2 / args.volts
    cell_amps = HEAVIEST_CELL_UW * 1e-6 / args.volts
    limit = 0.05 * args.volts
    print(f"standard cells {cell_watts * 1e3:.1f} mW over {logic_um2:.0f} um2 of logic: "
          f"{cell_watts / logic_um2 * 1e6:.2f} uW/um2, {amps_per_um2 * 1e6:.2f} uA/um2; "
          f"heaviest cell {cell_amps * 1e6:.1f} uA")
    print(f"V2-V4 stack {STACK_OHMS:.1f} ohm, M5-M6 via {V5_ARRAY_OHMS:.1f} ohm, "
          f"M1 and M2 rails {RAIL_OHMS_UM:.1f} ohm/um")
    print("one net, by hand:")
    for name, (ohms, amps, volts) in hand_terms(amps_per_um2, cell_amps).items():
        print(f"  {name:32s} {ohms:7.1f} ohm {amps * 1e6:7.1f} uA {volts * 1e3:6.2f} mV")

    print("one net, resistor patch with every M6 node held (VSS mirrors VDD, so combined is twice this):")
    cases = [("even load", 0.0, None, None), ("heaviest cell, mid-span", cell_amps, None, None),
             ("heaviest cell, end of stub", cell_amps, STUB_UM, None),
             ("model's worst cell on its stub", CHECKED_CELL_UA * 1e-6, CHECKED_STUB_UM, CHECKED_CENTRE_UM)]
    for name, amps, stub_um, centre_um in cases:
        result = solve_patch(amps_per_um2, amps, stub_um, centre_um)
        worst = result["pin"] if amps else result["rail_worst"]
        print(f"  {name:30s} {worst * 1e3:5.2f} mV, combined {2 * worst * 1e3:5.2f} mV "
              f"({2 * worst / args.volts * 100:.2f}% of VDD, {2 * worst / limit * 100:.0f}% of the 5% limit)"
              + (f"; rail mean {result['rail_mean'] * 1e3:.2f} mV" if not amps else ""))


def model_check(folder, volts):
    """The tool's model of a snapshot with every M6 node of both nets held, as the sign-off analysis holds pins."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    from jessamine.model import DropModel
    from jessamine.snapshot import KIND_MACRO, Snapshot

    snapshot = Snapshot.load(folder)
    top = max(layer["level"] for layer in snapshot.meta["layers"] if layer["name"] == "M6")
    for net in ("power", "ground"):
        levels = snapshot.arrays[f"{net}_node_layer"]
        snapshot.arrays[f"{net}_feed_node"] = np.flatnonzero(levels == top).astype(np.int32)
    model = DropModel.from_snapshot(snapshot)
    drops = model.cell_drops()
    combined = drops.vdd + drops.vss
    print(f"model, every M6 node held: worst VDD {drops.vdd.max() * 1e3:.2f} mV, VSS {drops.vss.max() * 1e3:.2f} mV, "
          f"combined {combined.max() * 1e3:.2f} mV ({combined.max() / volts * 100:.2f}%), "
          f"mean combined {combined.mean() * 1e3:.2f} mV")
    names = snapshot.meta["instances"]
    dbu = snapshot.meta["dbu"]
    for position in np.argsort(-combined)[:5]:
        index = model.cells[position]
        print(f"  {names[index]} at ({snapshot.arrays['inst_x'][index] / dbu:.2f}, "
              f"{snapshot.arrays['inst_y'][index] / dbu:.2f}) um: {combined[position] * 1e3:.2f} mV")

    macros = snapshot.arrays["inst_kind"] == KIND_MACRO
    snapshot.arrays["inst_current"] = np.where(macros, 0.0, snapshot.arrays["inst_current"])
    drops = DropModel.from_snapshot(snapshot).cell_drops()
    combined = drops.vdd + drops.vss
    print(f"  with no macro current: worst combined {combined.max() * 1e3:.2f} mV, "
          f"mean {combined.mean() * 1e3:.2f} mV")


# bump lattice

def solve_lattice(die_um, margin_um, first_bump_um, amps_per_um2):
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


def lattice(args):
    amps_per_um2 = args.density * 1e-6 / args.volts
    m5, m6, v5, stack, rails = segment_resistances()
    print(f"segments a strap pitch: M5 {m5:.2f} ohm, M6 {m6:.2f} ohm, V5 {v5:.2f} ohm, "
          f"M2 to M5 stack {stack:.2f} ohm, rails lumped {rails:.2f} ohm")
    print(f"current a bump cell: {amps_per_um2 * BUMP_PITCH_UM ** 2 * 1e3:.2f} mA")

    for die in args.lattice:
        coords, vdd, vdd_bumps = solve_lattice(die, args.margin, BUMP_PITCH_UM / 2, amps_per_um2)
        _, vss, vss_bumps = solve_lattice(die, args.margin, BUMP_PITCH_UM, amps_per_um2)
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


def main():
    parser = argparse.ArgumentParser(description="static drop of the stock asap7 grid, fed over its M6 pins "
                                                 "(default) or from a bump lattice")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--snapshot", help="snapshot folder of jessamine analyze, solved with every M6 node held")
    parser.add_argument("--lattice", nargs="+", type=float, metavar="DIE", help="square die edges in um, bump lattice")
    parser.add_argument("--margin", type=float, default=1.0, help="core margin in um (lattice)")
    parser.add_argument("--density", type=float, default=1.6, help="power density in W/mm2 (lattice)")
    parser.add_argument("--interior", type=float, default=100.0,
                        help="edge band left out of the interior figures, um (lattice)")
    args = parser.parse_args()

    if args.lattice:
        lattice(args)
    else:
        pin_feeds(args)
    if args.snapshot:
        model_check(args.snapshot, args.volts)


if __name__ == "__main__":
    main()
