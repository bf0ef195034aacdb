import sys

import odb


def longest_segment(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, last, best = None, None, None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            return best
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode == decoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None and layer is not None and layer.getRoutingLevel() >= 2:
                length = abs(x - last[0]) + abs(y - last[1])
                if best is None or length > best[0]:
                    best = (length, layer, last, (x, y))
            last = (x, y)


def beside(block, signal, supply):
    length, layer, (x0, y0), (x1, y1) = longest_segment(block.findNet(signal))
    width, pitch = layer.getWidth(), layer.getPitch()
    trim = length // 10
    if y0 == y1:
        low, high = sorted((x0, x1))
        return supply, layer, low + trim, y0 + pitch - width // 2, high - trim, y0 + pitch + width // 2
    low, high = sorted((y0, y1))
    return supply, layer, x0 + pitch - width // 2, low + trim, x0 + pitch + width // 2, high - trim


def main(source, target, specs):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    for spec in specs:
        if spec.startswith("beside:"):
            _, signal, supply = spec.split(":")
            net, layer, *box = beside(block, signal, supply)
        else:
            net, name, *box = spec.split(",")
            layer = tech.findLayer(name)
        wire = odb.dbSWire_create(block.findNet(net), "ROUTED")
        odb.dbSBox_create(wire, layer, *map(int, box), "STRIPE")
        print(f"strap {net} {layer.getName()} {' '.join(map(str, box))}")
    odb.write_db(db, target)


main(sys.argv[1], sys.argv[2], sys.argv[3:])
