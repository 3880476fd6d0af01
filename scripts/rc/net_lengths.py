# Per-layer wire length and via count of every routed signal net, from a database, as CSV.
import csv
import sys

import odb

database_path, output_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()

routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cut_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]


def cut_name(via):
    for layer in via.getBoxes():
        tech_layer = layer.getTechLayer()
        if tech_layer is not None and tech_layer.getType() == "CUT":
            return tech_layer.getName()
    return None


with open(output_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "clock"] + routing_layers + cut_layers)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(routing_layers, 0.0)
        vias = dict.fromkeys(cut_layers, 0)
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    name = cut_name(via)
                    if name is None:
                        sys.exit(f"via without a cut layer on net {net.getName()}")
                    vias[name] += 1
                    continue
                width = shape.getDX()
                height = shape.getDY()
                # A segment's box runs half a width past each end point.
                lengths[shape.getTechLayer().getName()] += (max(width, height) - min(width, height)) / units
        clock = 1 if net.getSigType() == "CLOCK" else 0
        writer.writerow([net.getName(), clock] + [f"{lengths[name]:.4f}" for name in routing_layers]
                        + [vias[name] for name in cut_layers])
