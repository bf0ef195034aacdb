from types import SimpleNamespace

from jessamine.timing import assemble

PS = 1e-12
FS = 1e-15
FF = 1e-15


def hand_context(scenes, nets, ends, arcs=(), checks=(), clocks=()):
    """A context assembled from rows as timing_context.tcl writes them, one table a scene.

    nets is {name: (ohms, setup, hold)} and ends is {pin: (net, setup, hold)}, each figure a list with one entry a
    scene, slacks in ps. Each scene's WNS and TNS are taken over the ends, as the timer reports them.
    """
    tables = []
    for column in range(len(scenes)):
        rows = []
        for name, (ohms, setup, hold) in nets.items():
            rows.append(["net", name, repr(float(setup[column]) * PS), repr(float(hold[column]) * PS),
                         repr(float(ohms[column])), "1" if name in clocks else "0"])
        rows += [["arc", source, sink] for source, sink in arcs]
        rows += [["check", clock, pin] for clock, pin in checks]
        rows += [["clock", name] for name in clocks]
        for pin, (net, setup, hold) in ends.items():
            rows.append(["end", "setup", pin, repr(float(setup[column]) * PS), net])
            rows.append(["end", "hold", pin, repr(float(hold[column]) * PS), net])
        for check, index in (("setup", 1), ("hold", 2)):
            slacks = [float(entry[index][column]) * PS for entry in ends.values()]
            rows.append(["figure", check, repr(min(slacks)), repr(sum(slack for slack in slacks if slack < 0))])
        rows.append(["done"])
        tables.append(rows)
    return assemble(scenes, tables)


def crossing(net, femtofarads=0.01):
    return (net, 24, 0, "crossing", femtofarads * FF)


def parallel(net, farads, run_um=10.0):
    return (net, round(run_um * 1000), 24, "parallel", farads)


def candidate(number, *couplings):
    return SimpleNamespace(id=number, couplings=list(couplings))
