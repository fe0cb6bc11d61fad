# =============================================================================
# net_wires.py  Routed length per layer and vias of each net
# =============================================================================
# openroad -python net_wires.py DATABASE.odb OUT.tsv
import sys, time
import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python net_wires.py DATABASE.odb OUT.tsv")
database = odb.dbDatabase.create()
start = time.time()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
tech = database.getTech()
metals = [l.getName() for l in tech.getLayers() if l.getType() == 'ROUTING']
cuts = [l.getName() for l in tech.getLayers() if l.getType() == 'CUT']
print('loaded', round(time.time() - start), 's, units', units, file=sys.stderr)

D = odb.dbWireDecoder

def via_layers(via):
    return via.getBottomLayer(), via.getTopLayer()

out = open(sys.argv[2], 'w')
out.write('\t'.join(['net', 'type', 'clock_pin'] + metals + cuts) + '\n')
decoder = odb.dbWireDecoder()
count = 0
for net in block.getNets():
    kind = net.getSigType()
    if kind in ('POWER', 'GROUND'):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    clock_pin = 0
    for iterm in net.getITerms():
        if iterm.getMTerm().getSigType() == 'CLOCK':
            clock_pin = 1
            break
    length = dict.fromkeys(metals, 0)
    vias = dict.fromkeys(cuts, 0)
    layer = None
    previous = None
    decoder.begin(wire)
    op = decoder.next()
    while op != D.END_DECODE:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            if previous is not None:
                length[layer.getName()] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            bottom, top = via_layers(via)
            vias[bottom.getUpperLayer().getName()] += 1
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        op = decoder.next()
    out.write('\t'.join([net.getName(), kind, str(clock_pin)]
                        + ['%.4f' % (length[m] / units) for m in metals]
                        + [str(vias[c]) for c in cuts]) + '\n')
    count += 1
out.close()
print('nets', count, round(time.time() - start), 's', file=sys.stderr)
