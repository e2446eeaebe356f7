#!/usr/bin/env python3
# =============================================================================
# gate_enables.py : clock gate models as register enables
# =============================================================================

import json
import sys

# Registers with a clock pin and their enabled twins
ENABLED = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$sdff": "$sdffe",
    "$dffsr": "$dffsre",
}


def bit_drivers(cells):
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (name, port, index)
    return drivers


def single(bits):
    return bits[0] if len(bits) == 1 else None


# A gate model is an AND of clk with a latch that is open while clk is low.
# Its output clocks a register exactly at the rising edges of clk before
# which the latch held a 1, so the register is moved to clk with the
# latch's input as its enable.
def gate_of(clock_bit, cells, drivers):
    source = drivers.get(clock_bit)
    if source is None:
        return None
    gate = cells[source[0]]
    if gate["type"] not in ("$and", "$logic_and") or source[1] != "Y":
        return None
    inputs = [single(gate["connections"]["A"]), single(gate["connections"]["B"])]
    for clk, held in (inputs, inputs[::-1]):
        latch_source = drivers.get(held)
        if latch_source is None:
            continue
        latch = cells[latch_source[0]]
        if latch["type"] != "$dlatch" or int(latch["parameters"]["EN_POLARITY"], 2) != 0:
            continue
        if int(latch["parameters"]["WIDTH"], 2) != 1:
            continue
        open_bit = single(latch["connections"]["EN"])
        if open_bit == clk:
            return clk, single(latch["connections"]["D"])
        inverter = drivers.get(open_bit)
        if inverter and cells[inverter[0]]["type"] in ("$not", "$logic_not"):
            if single(cells[inverter[0]]["connections"]["A"]) == clk:
                # a latch open while clk is high is a different cell
                continue
    return None


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        design = json.load(handle)

    moved = 0
    for module in design["modules"].values():
        cells = module["cells"]
        drivers = bit_drivers(cells)
        for cell in cells.values():
            if cell["type"] not in ENABLED:
                continue
            clock = single(cell["connections"]["CLK"])
            found = gate_of(clock, cells, drivers)
            if found is None or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                continue
            clk, enable = found
            cell["type"] = ENABLED[cell["type"]]
            cell["connections"]["CLK"] = [clk]
            cell["connections"]["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = "0" * 31 + "1"
            cell["port_directions"]["EN"] = "input"
            moved += 1

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"{moved} registers moved from gate models to enables")


if __name__ == "__main__":
    main()
