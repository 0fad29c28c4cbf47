#!/usr/bin/env python3
"""Fail on every instance of a layout whose outputs all drive nothing, apart from the spare cells."""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_spares import SPARE_NAME, read_cells

SRAM_MASTERS = ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                "RM_IHPSG13_1P_64x64_c2_bm_bist")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                continue
            if words[:2] == ["END", section]:
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                if words[:1] == ["-"]:
                    if len(words) < 3:
                        raise ValueError(f"{path} line {number}: unparsed component: {line.strip()}")
                    components[words[1]] = words[2]
                continue

            # A net lists its connections first, over one or more lines, up to its first option or its end.
            if words[:1] == ["-"]:
                net = words[1]
                nets[net] = []
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net is not None:
                text = line
            else:
                continue
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for instance, pin in CONNECTION.findall(head[0]):
                if instance == "*":
                    raise ValueError(f"{path} line {number}: net {net} connects a pin of every instance")
                nets[net].append((instance, pin))
            if len(head) > 1:
                net = None
    if not components or not nets:
        raise ValueError(f"{path} has no COMPONENTS or no NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, in place of the kit's cells and SRAMs")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in SRAM_MASTERS]
    directions = {}
    for lef in lefs:
        directions.update(read_cells(lef)[0])
    components, nets = read_def(arguments.def_path)
    unknown = sorted({master for master in components.values() if master not in directions})
    if unknown:
        raise ValueError(f"masters without a LEF macro: {', '.join(unknown)}")

    # OUTPUTS AND LOADS
    drivers = defaultdict(list)
    loaded = set()
    for net, connections in nets.items():
        outputs = []
        loads = 0
        for instance, pin in connections:
            if instance == "PIN":
                loads += 1
                continue
            if instance not in components:
                raise ValueError(f"net {net} names {instance}, which is no component")
            direction = directions[components[instance]].get(pin)
            if direction is None:
                raise ValueError(f"{components[instance]} of {instance} has no signal pin {pin} in the LEF")
            if direction in ("OUTPUT", "INOUT"):
                outputs.append((instance, pin))
            if direction in ("INPUT", "INOUT"):
                loads += 1
        for instance, pin in outputs:
            drivers[instance].append(net)
            own = 1 if directions[components[instance]][pin] == "INOUT" else 0
            if loads - own > 0:
                loaded.add(instance)

    # INSTANCES
    checked = 0
    spares = 0
    unloaded = []
    for instance, master in components.items():
        if not any(direction in ("OUTPUT", "INOUT") for direction in directions[master].values()):
            continue
        if SPARE_NAME.match(instance):
            spares += 1
            continue
        checked += 1
        if instance not in loaded:
            unloaded.append((instance, master, drivers.get(instance, [])))

    for instance, master, outputs in unloaded:
        where = f"drives only {', '.join(outputs)}" if outputs else "has no output net"
        print(f"FAIL  {instance} ({master}) {where}")
    passed = not unloaded
    print(f"{'PASS' if passed else 'FAIL'}  unloaded instances: {len(unloaded)} of {checked} instances with "
          f"outputs drive nothing, spare cells ({spares}) and cells without outputs left out")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  unloaded instance check could not run: {error!r}")
        sys.exit(2)
