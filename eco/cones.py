#!/usr/bin/env python3
"""Logic that a functional ECO must add to a placed top.

Reads the released and the patched synthesis of the top (yosys JSON, kit cells
as black boxes with their port directions) and, for each named module
instance, writes the cells of the patched netlist that drive every register
and output whose logic changed. A register or output has changed when it is
new, or when its input cone in the patched netlist reaches a new register or
a new input port. The cones stop at register outputs, module inputs and
constants, which the ECO script finds in the database by name.

Output lines, one item each:
  module INSTANCE
  cell NAME TYPE                      new combinational cell
  flop NAME TYPE new|changed FULL     register by its name without and with
                                      the reset suffix
  conn CELL PIN REF                   input of a new cell or new register
  drive CELL PIN REF                  output of a new cell
  dpin FLOP REF                       data input of a changed register
  output PORT[BIT] REF                module output that the ECO drives anew
  port PORT[BIT] TOPNET               top net on a module port bit
REF is net:ID (a net made by the ECO), q:FLOP (a register's output),
port:PORT[BIT] (a module input) or const:0 / const:1.
"""

import argparse
import json
import re
import sys


def base_name(name):
    # yosys adds the reset style to a register's name ($_SDFF_PN0_), which
    # changes with its reset value
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\"))


def is_flop(cell):
    return "CLK" in cell["connections"] and any(pin in cell["connections"] for pin in ("QN", "Q"))


class Module:
    def __init__(self, data):
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.flops = {base_name(name): name for name, cell in self.cells.items() if is_flop(cell)}
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.input_bit = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.input_bit[bit] = f"{port}[{index}]"

    def cone(self, bits):
        """Combinational cells behind the bits, and the leaves they stop at."""
        cells = set()
        leaves = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ("0", "1", "x", "z"):
                leaves.add(f"const:{bit}")
            elif bit in self.driver:
                name, pin = self.driver[bit]
                cell = self.cells[name]
                if is_flop(cell):
                    leaves.add(f"q:{base_name(name)}")
                elif name not in cells:
                    cells.add(name)
                    for in_pin, in_bits in cell["connections"].items():
                        if cell["port_directions"].get(in_pin) == "input":
                            stack.extend(in_bits)
            elif bit in self.input_bit:
                leaves.add(f"port:{self.input_bit[bit]}")
            else:
                raise SystemExit(f"bit {bit} has no driver")
        return cells, leaves


def find_module(design, instance):
    matches = [name for name in design["modules"] if name.endswith(f"$wcg_top.{instance}")]
    if len(matches) != 1:
        raise SystemExit(f"no single module for instance {instance}: {matches}")
    return matches[0]


def top_nets(design, instance):
    top = design["modules"]["wcg_top"]
    names = {}
    for name, info in top["netnames"].items():
        hidden = info.get("hide_name", 0)
        for index, bit in enumerate(info["bits"]):
            label = name if len(info["bits"]) == 1 else f"{name}[{index}]"
            if isinstance(bit, int) and (bit not in names or (names[bit][0] and not hidden)):
                names[bit] = (hidden, label)
    cell = top["cells"][instance]
    mapping = {}
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                mapping[f"{port}[{index}]"] = names[bit][1]
            else:
                mapping[f"{port}[{index}]"] = f"const:{bit}"
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("instances", nargs="+")
    args = parser.parse_args()

    released = json.load(open(args.released))
    patched = json.load(open(args.patched))
    out = sys.stdout

    for instance in args.instances:
        old = Module(released["modules"][find_module(released, instance)])
        new = Module(patched["modules"][find_module(patched, instance)])
        new_flops = set(new.flops) - set(old.flops)
        new_ports = {f"port:{port}[{index}]" for port, info in new.ports.items() if info["direction"] == "input"
                     and port not in old.ports for index in range(len(info["bits"]))}
        missing = set(old.flops) - set(new.flops)
        if missing:
            raise SystemExit(f"{instance}: registers removed by the patch: {sorted(missing)}")

        # endpoints: register data inputs and module outputs
        endpoints = {}
        for flop, name in new.flops.items():
            endpoints[("flop", flop)] = new.cells[name]["connections"]["D"]
        for port, info in new.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    endpoints[("output", f"{port}[{index}]")] = [bit]

        # changed endpoints, repeated until no new one appears, since a
        # changed output reaches no register inside the module
        marked = {("flop", flop) for flop in new_flops}
        for key, bits in endpoints.items():
            cells, leaves = new.cone(bits)
            if leaves & ({f"q:{flop}" for flop in new_flops} | new_ports):
                marked.add(key)
            if key[0] == "output" and key[1].split("[")[0] not in old.ports:
                marked.add(key)

        # cells of the changed cones
        eco_cells = set()
        for key in marked:
            cells, leaves = new.cone(endpoints[key])
            eco_cells |= cells

        net_id = {}

        def ref(bit):
            if not isinstance(bit, int):
                return f"const:{bit}"
            if bit in new.driver:
                name, pin = new.driver[bit]
                if is_flop(new.cells[name]):
                    return f"q:{base_name(name)}"
                if name in eco_cells:
                    return f"net:{net_id.setdefault(bit, len(net_id))}"
                raise SystemExit(f"{instance}: ECO cone reads {name}, which is not in the cone")
            if bit in new.input_bit:
                return f"port:{new.input_bit[bit]}"
            raise SystemExit(f"{instance}: bit {bit} has no driver")

        print(f"module {instance}", file=out)
        for name in sorted(eco_cells):
            cell = new.cells[name]
            print(f"cell {name.lstrip(chr(92))} {cell['type']}", file=out)
            for pin, bits in sorted(cell["connections"].items()):
                direction = cell["port_directions"][pin]
                keyword = "conn" if direction == "input" else "drive"
                print(f"{keyword} {name.lstrip(chr(92))} {pin} {ref(bits[0])}", file=out)
        for kind, name in sorted(marked):
            if kind == "flop":
                cell = new.cells[new.flops[name]]
                status = "new" if name in new_flops else "changed"
                print(f"flop {name} {cell['type']} {status} {new.flops[name].lstrip(chr(92))}", file=out)
                print(f"dpin {name} {ref(cell['connections']['D'][0])}", file=out)
            else:
                print(f"output {name} {ref(endpoints[(kind, name)][0])}", file=out)
        for port, net in sorted(top_nets(patched, instance).items()):
            print(f"port {port} {net}", file=out)


if __name__ == "__main__":
    main()
