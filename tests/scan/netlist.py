import json
import os
import re
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIB = os.path.join(KIT, "sg13g2_sram", "lib")

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = {}
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
                else:
                    self.port_bits.setdefault(bit, []).append((name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"cell {name} of type {cell['type']} has no known pins")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.drivers:
                            raise NetlistError(f"net of {name}.{pin} has a second driver {self.drivers[bit][1:]}")
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise NetlistError(f"{cell} has no single-bit pin {pin}")
        return bits[0]

    def port(self, name):
        if name not in self.ports:
            raise NetlistError(f"no port {name}")
        return self.ports[name]["bits"]

    def kind(self, cell):
        cell_type = self.cells[cell]["type"]
        if BUFFER.match(cell_type):
            return "buffer"
        if INVERTER.match(cell_type):
            return "inverter"
        if CLOCK_GATE.match(cell_type):
            return "clock_gate"
        if {"SCD", "SCE", "CLK"} <= set(self.cells[cell]["connections"]):
            return "scan_flop"
        return "logic"

    def scan_flops(self):
        return sorted(name for name in self.cells if self.kind(name) == "scan_flop")

    # back through buffers, inverters and, if asked, clock gates to a port, a constant or another cell
    def source(self, bit, through_gates=False):
        inverted = 0
        path = []
        while True:
            if isinstance(bit, str):
                return ("constant", bit, inverted, path)
            if len(path) > len(self.cells):
                raise NetlistError(f"loop of buffers through {path[-1]}")
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit, inverted, path)
            if driver[0] == "port":
                return ("port", f"{driver[1]}[{driver[2]}]" if len(self.ports[driver[1]]["bits"]) > 1
                        else driver[1], inverted, path)
            cell = driver[1]
            kind = self.kind(cell)
            path.append(cell)
            if kind == "buffer":
                bit = self.pin(cell, "A")
            elif kind == "inverter":
                bit = self.pin(cell, "A")
                inverted ^= 1
            elif kind == "clock_gate" and through_gates:
                bit = self.pin(cell, "CLK")
            else:
                return ("cell", f"{cell}.{driver[2]}", inverted, path)

    # scan inputs of flops and scan_out bits that a net reaches through buffers and inverters
    def reach(self, bit, inverted=0):
        found = []
        stack = [(bit, inverted)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, index in self.port_bits.get(bit, []):
                if name == "scan_out":
                    found.append(("port", index, inverted))
            for cell, pin in self.loads.get(bit, []):
                kind = self.kind(cell)
                if kind == "buffer" and pin == "A":
                    stack.append((self.pin(cell, "X"), inverted))
                elif kind == "inverter" and pin == "A":
                    stack.append((self.pin(cell, "Y"), inverted ^ 1))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", cell, inverted))
        return found


# yosys parses and flattens the netlists, and the kit's Liberty gives every cell's pin directions
def read(files, top, work):
    os.makedirs(work, exist_ok=True)
    text = ""
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as handle:
            text += handle.read()
    script = [f"read_liberty -lib {CELL_LIB}"]
    for macro in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", text))):
        script.append(f"read_liberty -lib {SRAM_LIB}/{macro}_typ_1p20V_25C.lib")
    script += [f"read_verilog {path}" for path in files]
    script += [f"hierarchy -check -top {top}", "flatten", f"write_json {work}/{top}.json"]
    with open(f"{work}/{top}_read.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{top}_read.log", f"{work}/{top}_read.ys"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not read the netlist:\n{result.stdout[-2000:]}")
    with open(f"{work}/{top}.json") as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise NetlistError(f"no module {top} in {files}")
    return Netlist(design["modules"][top])


# every cell that can reach these outputs or a pin of these flops other than D, in shift
def shift_cone(netlist, flops, outputs):
    keep = set()
    stack = list(outputs)
    pending = list(flops)
    seen = set()
    while stack or pending:
        if pending:
            name = pending.pop()
            if name in keep:
                continue
            keep.add(name)
            cell = netlist.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and not (pin == "D" and netlist.kind(name) == "scan_flop"):
                    stack += bits
            continue
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is not None and driver[0] == "cell":
            pending.append(driver[1])
    return keep


# every scan flop's D pin is driven with x, so that a flop that does not shift shows up as unknown
def write_shift_netlist(netlist, top, keep, path):
    cells = {}
    for name in keep:
        cell = dict(netlist.cells[name])
        if netlist.kind(name) == "scan_flop":
            cell["connections"] = dict(cell["connections"], D=["x"])
        cells[name] = cell
    module = {"ports": netlist.ports, "cells": cells, "netnames": {}}
    for name, port in netlist.ports.items():
        module["netnames"][name] = {"bits": port["bits"], "hide_name": 0}
    stem = os.path.splitext(path)[0]
    with open(f"{stem}.json", "w") as handle:
        json.dump({"modules": {top: module}}, handle)
    types = sorted({cell["type"] for cell in cells.values()})
    script = [f"read_liberty -lib {CELL_LIB}"]
    script += [f"read_liberty -lib {SRAM_LIB}/{name}_typ_1p20V_25C.lib" for name in types if name.startswith("RM_")]
    script += [f"read_json {stem}.json", f"hierarchy -check -top {top}", f"write_verilog -noattr {path}"]
    with open(f"{stem}.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{stem}.log", f"{stem}.ys"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not write the shift netlist:\n{result.stdout[-2000:]}")
