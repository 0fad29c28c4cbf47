import os
import sys

import odb
from openroad import Design, Tech


def box(rect):
    return "%d\t%d\t%d\t%d" % (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def via_cuts(via):
    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
    layers = {shape.getTechLayer().getName() for shape in cuts}
    if len(layers) != 1:
        raise SystemExit("via %s has cuts on %d layers" % (via.getName(), len(layers)))
    return layers.pop(), len(cuts)


def main():
    output = os.environ["GRID_SHAPES"]
    tech = Tech()
    for lef in os.environ["GRID_LEFS"].split():
        tech.readLef(lef)
    for library in os.environ["GRID_LIBERTY"].split():
        tech.readLiberty(library)
    design = Design(tech)
    design.readDef(os.environ["GRID_DEF"])
    block = design.getBlock()
    lines = ["dbu\t%d" % block.getDbUnitsPerMicron()]

    # SUPPLY NETS
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            raise SystemExit("no net %s in the layout" % name)
        for port in net.getBTerms():
            for pin in port.getBPins():
                for shape in pin.getBoxes():
                    lines.append("tap\t%s\t%s\t%s" % (name, shape.getTechLayer().getName(), box(shape)))
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    lines.append("wire\t%s\t%s\t%s" % (name, shape.getTechLayer().getName(), box(shape)))
                    continue
                via = shape.getBlockVia() or shape.getTechVia()
                cut, count = via_cuts(via)
                lines.append("via\t%s\t%s\t%s\t%s\t%s\t%d" % (name, cut, via.getBottomLayer().getName(),
                                                             via.getTopLayer().getName(), box(shape), count))

                # The solver also runs current along a via's metal, so its enclosures count as wires.
                x, y = shape.getViaXY()
                for metal in via.getBoxes():
                    if metal.getTechLayer().getType() == "ROUTING":
                        lines.append("via_metal\t%s\t%s\t%d\t%d\t%d\t%d" % (
                            name, metal.getTechLayer().getName(), x + metal.xMin(), y + metal.yMin(),
                            x + metal.xMax(), y + metal.yMax()))
        for terminal in net.getITerms():
            instance = terminal.getInst()
            for layer, rect in terminal.getGeometries():
                lines.append("pin\t%s\t%s\t%s\t%s\t%s" % (name, layer.getName(), box(rect), instance.getName(),
                                                          instance.getMaster().getType()))

    # CLOCK NETS
    # The narrowest wire on each layer and the fewest cuts on each cut layer give each net's weakest segment.
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    for net in clock_nets:
        wire = net.getWire()
        if wire is None:
            lines.append("clock_unrouted\t%s\t%d" % (net.getName(), len(net.getITerms()) + len(net.getBTerms())))
            continue
        narrowest = {}
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer, size = via_cuts(via)
                else:
                    layer = shape.getTechLayer().getName()
                    size = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                narrowest[layer] = min(size, narrowest.get(layer, size))
        for layer, size in sorted(narrowest.items()):
            lines.append("clock_segment\t%s\t%s\t%d" % (net.getName(), layer, size))

    # Capacitance at the typical corner, pins and extracted wire, from the timer's net report
    design.evalTclString("read_spef {%s}" % os.environ["GRID_SPEF"])
    names = output + ".clock_nets"
    reports = output + ".clock_caps"
    with open(names, "w") as handle:
        handle.write("\n".join(net.getName() for net in clock_nets) + "\n")
    design.evalTclString("""
        set names [open {%s}]
        sta::redirect_file_begin {%s}
        while {[gets $names name] >= 0} {
            if {[llength [get_nets -quiet $name]] != 1} { sta::redirect_file_end; error "no net $name in the timer" }
            report_net -digits 6 $name
        }
        sta::redirect_file_end
        close $names
    """ % (names, reports))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("grid shapes: %d lines, %d clock nets" % (len(lines), len(clock_nets)))


sys.exit(main())
