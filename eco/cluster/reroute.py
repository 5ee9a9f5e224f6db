import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--layers", default="M2-M5")
parser.add_argument("--margin", type=float, default=1.0)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()


def stop(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def wire_layers(wire):
    layers = set()
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        else:
            layers.add(shape.getTechLayer().getName())
    return layers


# NETS TO REROUTE
# A tree net whose non-default rule asks for more M6 spacing than the layer's minimum can't keep it beside a
# reserved track: every free M6 track lies one pitch from a reserved one, so an on-grid M6 shape is always
# 32 nm from the track's obstruction. Such a net must stay off M6 altogether, and so off M7 too.
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {args.threads}")
design.readDb(args.start)
block = design.getBlock()
m6 = block.getTech().findLayer("M6")

targets = []
for net in block.getNets():
    rule = net.getNonDefaultRule()
    wire = net.getWire()
    if rule is None or wire is None:
        continue
    layer_rule = rule.getLayerRule(m6)
    if layer_rule is None or layer_rule.getSpacing() <= m6.getSpacing():
        continue
    if {"M6", "M7"} & wire_layers(wire):
        targets.append(net.getName())
print(f"[INFO ECO] nets to reroute off M6 and M7: {len(targets)}")
for name in targets:
    print(f"[INFO ECO]   {name}")
if not targets:
    stop("no net to reroute; the start database does not hold the fault this stage mends")

# NEIGHBOURS
# The nets around the old route are rerouted with it, so that the router can make room on M2 to M5 where the
# crossbar's tree nets already crowd those layers. They keep their own global-route guides, and so their
# layers. Nets with a non-default rule stay as they are.
def overlaps(box, area):
    return box.xMin() < area.xMax() and box.xMax() > area.xMin() and box.yMin() < area.yMax() and box.yMax() > area.yMin()


margin = int(args.margin * block.getDbUnitsPerMicron())
shapes = [shape for name in targets for shape in wire_shapes(block.findNet(name).getWire())]
area = odb.Rect(min(shape.xMin() for shape in shapes) - margin, min(shape.yMin() for shape in shapes) - margin,
                max(shape.xMax() for shape in shapes) + margin, max(shape.yMax() for shape in shapes) + margin)

neighbours = []
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in targets or net.isSpecial() or wire is None or net.getNonDefaultRule() is not None:
        continue
    if any(overlaps(shape, area) for shape in wire_shapes(wire)):
        neighbours.append(net.getName())
print(f"[INFO ECO] neighbouring nets rerouted too: {len(neighbours)}")
rerouted = targets + neighbours

# SCRATCH ROUTE
# Every other net is held as it is: its wiring becomes special wiring, which the routers take as fixed
# metal and never rip up.
kept_guides = {}
held = 0
for net in block.getNets():
    name = net.getName()
    if name in rerouted:
        odb.dbWire_destroy(net.getWire())
        if name in neighbours:
            kept_guides[name] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                                 for guide in net.getGuides()]
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        continue
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in wire_shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(special, via, x, y, "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                              "NONE")
    odb.dbWire_destroy(wire)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    net.setSpecial()
    held += 1
print(f"[INFO ECO] nets held as special wiring: {held}")

# The global route keeps the listed nets on the layers given; the neighbours then get their old guides back.
design.evalTclString(f"set_routing_layers -signal {args.layers}")
design.evalTclString(f"set_global_routing_layer_adjustment {args.layers} 0.25")
design.evalTclString("global_route -verbose")
for name, guides in kept_guides.items():
    net = block.findNet(name)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    for layer, via_layer, box, congested in guides:
        odb.dbGuide_create(net, layer, via_layer, box, congested)

design.evalTclString("set_routing_layers -signal M2-M7")
design.evalTclString(f"detailed_route -no_pin_access -droute_end_iter 24 -verbose 1 -output_drc {args.report}")

violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
print(f"[INFO ECO] scratch route ends with {violations} violations")

# SPLICE
# The new wiring of each listed net replaces its old wiring in a fresh copy of the start database. Both
# databases come from one file, so layers, vias and pins have the same ids in each.
result = odb.dbDatabase.create()
odb.read_db(result, args.start)
result_block = result.getChip().getBlock()
for name in rerouted:
    routed = block.findNet(name).getWire()
    if routed is None:
        stop(f"{name} was not routed")
    layers = wire_layers(routed)
    if name in targets and {"M6", "M7"} & layers:
        stop(f"{name} still uses {sorted({'M6', 'M7'} & layers)}")
    net = result_block.findNet(name)
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    wire.append(routed)
    if wire_layers(wire) != layers:
        stop(f"{name}: the copied wiring differs from the route")
    print(f"[INFO ECO] {name} rerouted on {' '.join(sorted(layers))}")
odb.write_db(result, args.out)
if violations:
    stop(f"the scratch route left {violations} violations, see {args.report}")
