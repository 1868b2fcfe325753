#!/usr/bin/env python3
"""Copy of a hardened block's abstract LEF with antenna values on its signal pins.

OpenROAD's abstract of a hardened block carries no antenna values, so the top's router cannot count
the block's gates on a net that crosses its edge. This script reads the block's final DEF and the
kit's cell LEF and gives each INPUT pin the gate area of the cells it feeds inside the block
(ANTENNAGATEAREA, summed over the loads) and each OUTPUT pin the diffusion area of its driver
(ANTENNADIFFAREA). The top's flow reads the copy in place of the abstract; sign-off reads the real
layout.

The kit's rule counts a driver's diffusion on a layer only where metal up to that layer joins it to
the gate, and OpenROAD's antenna check counts a pin's ANTENNADIFFAREA on every layer, whatever layer
the entry names. An output whose wire inside the block climbs above the pin's own layer therefore
gets no diffusion area, so that the top's check judges its net as undriven.

The abstract also blocks TopMetal1 over the whole block, although the block routes its signals on
Metal5 and below and has only its supply straps, which are its pins, on TopMetal1. The copy drops
that blockage, so that the top can route over the block on TopMetal1 between the straps, and fails
where a signal of the block's DEF is routed on TopMetal1. With --keep-topmetal1 (for the top, which
routes signals on TopMetal1) the blockage stays and that check is left out.

Usage: scripts/part_antenna_lef.py BLOCK.lef BLOCK.def KIT_CELLS.lef OUT.lef
"""

import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def cell_areas(kit_lef):
    """{(cell, pin): (gate_area, diff_area)} from the kit's LEF."""
    areas = {}
    cell = pin = None
    for line in kit_lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
        elif words[0] == "PIN" and cell:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and cell and pin:
            gate, diff = areas.get((cell, pin), (0.0, 0.0))
            value = float(words[1])
            if words[0] == "ANTENNAGATEAREA":
                gate += value
            else:
                diff += value
            areas[(cell, pin)] = (gate, diff)
    if len(areas) < 50:
        raise Failure(f"{kit_lef}: only {len(areas)} cell pins with antenna values")
    return areas


METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def top_metal(wiring):
    """Index in METALS of the highest metal in a DEF net's wiring, or -1 where it has none."""
    layers = [METALS.index(layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", wiring)
              if layer in METALS]
    # a via named ViaN_* or TopViaN_* reaches the metal above its own layer
    for kind, number in re.findall(r"\)\s+(Top)?Via(\d)", wiring):
        layers.append(METALS.index(f"TopMetal{number}") if kind else int(number))
    return max(layers, default=-1)


def port_layers(text):
    """{port: index in METALS of the port's layer} from the DEF's PINS section."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failure("the block's DEF has no PINS section")
    layers = {}
    for pin in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        layer = re.search(r"\+\s+LAYER\s+(\w+)", pin)
        if layer and layer.group(1) in METALS:
            layers[pin.split()[0].replace("\\", "")] = METALS.index(layer.group(1))
    return layers


def block_pins(block_def, areas, check_tm1=True):
    """{port: (gate_area, diff_area)} summed over the cells on each port's net inside the block.

    diff_area is 0 where the net's wiring climbs above the port's layer."""
    text = block_def.read_text()
    layers = port_layers(text)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{block_def} has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{block_def} has no NETS section")
    pins = {}
    for net in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        head = net.split("+", 1)[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ports = [pin for inst, pin in terms if inst == "PIN"]
        if not ports:
            continue
        gate = diff = 0.0
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if inst not in components:
                raise Failure(f"{block_def}: net term {inst} is not a component")
            g, d = areas.get((components[inst], pin), (0.0, 0.0))
            gate += g
            diff += d
        highest = top_metal(net)
        for port in ports:
            name = port.replace("\\", "")
            if name not in layers:
                raise Failure(f"{block_def}: port {name} has no metal layer in the PINS section")
            pins[name] = (gate, diff if highest <= layers[name] else 0.0)
    if not pins:
        raise Failure(f"{block_def}: no net reaches a port")
    if check_tm1 and "TopMetal1" in section.group(1):
        raise Failure(f"{block_def}: a signal net is routed on TopMetal1")
    return pins


def annotate(block_lef, pins, drop_tm1=True):
    lines = block_lef.read_text().splitlines(keepends=True)
    out = []
    pin = direction = None
    annotated = 0
    undriven = []
    in_obs = dropping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = dropping = False
        elif in_obs and words[:1] == ["LAYER"]:
            dropping = drop_tm1 and words[1] == "TopMetal1"
        if dropping:
            continue
        if words[:1] == ["PIN"]:
            pin, direction = words[1], None
        elif words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif words[:1] == ["USE"] and pin and words[1].rstrip(";") == "SIGNAL":
            out.append(line)
            if pin not in pins:
                raise Failure(f"{block_lef}: signal pin {pin} has no net in the block's DEF")
            gate, diff = pins[pin]
            if direction == "INPUT" and gate > 0.0:
                out.append("    ANTENNAMODEL OXIDE1 ;\n")
                out.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER Metal1 ;\n")
                annotated += 1
            elif direction == "OUTPUT" and diff > 0.0:
                out.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER Metal1 ;\n")
                annotated += 1
            elif direction == "OUTPUT":
                undriven.append(pin)
            continue
        out.append(line)
    if annotated == 0:
        raise Failure(f"{block_lef}: no pin annotated")
    return "".join(out), annotated, undriven


def main():
    args = sys.argv[1:]
    keep_tm1 = "--keep-topmetal1" in args
    args = [a for a in args if a != "--keep-topmetal1"]
    if len(args) != 4:
        print(__doc__)
        return 2
    block_lef, block_def, kit_lef, out = map(Path, args)
    try:
        for path in (block_lef, block_def, kit_lef):
            if not path.is_file():
                raise Failure(f"missing {path}")
        text, annotated, undriven = annotate(block_lef, block_pins(block_def, cell_areas(kit_lef), not keep_tm1),
                                   not keep_tm1)
    except Failure as failure:
        print(f"PART ANTENNA LEF FAIL: {failure}")
        return 1
    out.write_text(text)
    print(f"part_antenna_lef: {annotated} pins annotated in {out}")
    print(f"part_antenna_lef: {len(undriven)} outputs without diffusion area: {' '.join(undriven)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
