import os
import sys

import odb
from openroad import Design, Tech


def layer_of(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def metal_areas(net, units):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            name = shape.getTechLayer().getName()
            areas[name] = areas.get(name, 0.0) + shape.getDX() * shape.getDY() / units**2
    return areas


# PIN FIGURES
# Gate and diffusion areas are summed over every cell pin on the port's net, and the metal area
# over the net's routing inside the block, layer by layer.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["DATABASE"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
figures = {}
unmodelled = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    metal = {}
    if net is not None:
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            diffusion += sum(area for area, _ in mterm.getDiffArea())
            if mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            elif iterm.getInst().getMaster().isBlock():
                unmodelled.append(f"{bterm.getName()} ({iterm.getInst().getName()}/{mterm.getName()})")
        metal = metal_areas(net, units)
    figures[bterm.getName()] = (layer_of(bterm), gate, diffusion, metal)

# LEF
lines = []
with open(os.environ["LEF_IN"]) as source:
    text = source.read().splitlines()
lines.append(f"# {os.environ['GENERATOR']}")
pin = None
written = set()
for line in text:
    words = line.split()
    if len(words) == 2 and words[0] == "PIN":
        pin = words[1]
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    elif pin in figures and pin not in written and words == ["PORT"]:
        layer, gate, diffusion, metal = figures[pin]
        for name in sorted(metal):
            lines.append(f"    ANTENNAPARTIALMETALAREA {metal[name]:.4f} LAYER {name} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        written.add(pin)
    lines.append(line)

missing = sorted(set(figures) - written)
if missing:
    sys.exit(f"antenna: {len(missing)} pins of the database are not in the LEF: {' '.join(missing[:10])}")
os.makedirs(os.path.dirname(os.environ["LEF_OUT"]), exist_ok=True)
with open(os.environ["LEF_OUT"], "w") as target:
    target.write("\n".join(lines) + "\n")

# SUMMARY
bare = sorted(name for name, (_, gate, diffusion, _) in figures.items() if gate == 0 and diffusion == 0)
print(f"antenna figures on {len(written)} signal pins")
print(f"inputs with gate area: {sum(1 for f in figures.values() if f[1] > 0)}, "
      f"largest {max(f[1] for f in figures.values()):.4f} um2")
print(f"pins with diffusion area: {sum(1 for f in figures.values() if f[2] > 0)}")
print(f"largest metal area on one pin: {max(sum(f[3].values()) for f in figures.values()):.1f} um2")
print(f"pins with neither gate nor diffusion: {len(bare)} {' '.join(bare)}")
print(f"pins that reach a block without antenna data: {len(unmodelled)} {' '.join(unmodelled[:20])}")
