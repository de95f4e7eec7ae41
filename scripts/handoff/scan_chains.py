#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py    Scan chain description traced from the hand-off netlist
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

CHAINS = 8

# Cells on a scan path: the scan flops and lockup latches, the hold and port
# buffers that the flow adds after stitching (A to Y), and the AND gate in
# front of each scan_out port (A to Y)
SCAN_FLOPS = re.compile(r"^SDF\w*_ASAP7_\w+$")
LATCHES    = re.compile(r"^DLL\w*_ASAP7_\w+$")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_\w+$")
INVERTERS  = re.compile(r"^INV")
GATES      = re.compile(r"^AND2\w*_ASAP7_\w+$")

INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


class DescriptionError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, the loads and assigned names of every net, and the
    function that resolves an assigned name to its net."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+dpin\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise DescriptionError(f"{path} holds no module dpin")
    body = match.group(1)

    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases[plain(left)] = plain(right)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    instances = {}
    loads = {}
    ports = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        connections = {pin: resolve(plain(net)) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    for port in aliases:
        ports.setdefault(resolve(port), []).append(port)
    return instances, loads, ports, resolve


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def next_elements(net, instances, loads, ports):
    """Scan inputs and output ports that a net reaches through pass cells."""
    found = []
    pending = [(net, False)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for port in ports.get(current, []):
            found.append(("port", port, inverted))
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            master, connections = instances[name]
            if SCAN_FLOPS.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif LATCHES.match(master) and pin == "D":
                found.append(("lockup", name, inverted))
            elif PASS_CELLS.match(master) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inverted ^ bool(INVERTERS.match(master))))
            elif GATES.match(master) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inverted))
    return found


def trace_chain(index, instances, loads, ports, resolve):
    """The cells of one chain from scan_in to scan_out, with any inversion on the way."""
    net = resolve(f"scan_in[{index}]")
    cells = []
    visited = set()
    while True:
        found = next_elements(net, instances, loads, ports)
        scan = [item for item in found if item[0] in ("flop", "lockup")]
        ends = [item for item in found if item[0] == "port" and item[1] == f"scan_out[{index}]"]
        if len(scan) > 1:
            names = ", ".join(item[1] for item in scan)
            raise DescriptionError(f"chain {index} branches after {cells[-1]['name'] if cells else 'scan_in'} to {names}")
        if not scan:
            if not ends:
                raise DescriptionError(f"chain {index} stops at {cells[-1]['name'] if cells else 'scan_in'} "
                                       f"without reaching scan_out[{index}]")
            if ends[0][2]:
                cells.append({"name": f"scan_out[{index}]", "kind": "inverter", "inverting": True})
            return cells
        kind, name, inverted = scan[0]
        if name in visited:
            raise DescriptionError(f"chain {index} loops at {name}")
        visited.add(name)
        if inverted:
            cells.append({"name": name, "kind": "inverter", "inverting": True})
        master, connections = instances[name]
        cells.append({"name": name, "kind": kind, "inverting": kind == "flop"})
        net = connections.get("QN" if kind == "flop" else "Q")
        if net is None:
            raise DescriptionError(f"{name} ({master}) has no output connected")


# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------

def describe(netlist, stitched_path):
    instances, loads, ports, resolve = read_netlist(netlist)
    with open(stitched_path) as handle:
        stitched = json.load(handle)["chains"]
    if len(stitched) != CHAINS:
        raise DescriptionError(f"{stitched_path} lists {len(stitched)} chains, expected {CHAINS}")

    chains = []
    for index in range(CHAINS):
        traced = trace_chain(index, instances, loads, ports, resolve)
        record = stitched[index]
        if record["scan_in"] != f"scan_in[{index}]":
            raise DescriptionError(f"{stitched_path} lists {record['scan_in']} in place {index}")
        expected = [cell["name"] for cell in record["cells"]]
        found = [cell["name"] for cell in traced if cell["kind"] != "inverter"]
        if found != expected:
            position = next((place for place, (netlist_name, stitched_name) in enumerate(zip(found, expected))
                             if netlist_name != stitched_name), min(len(found), len(expected)))
            raise DescriptionError(f"chain {index} differs from the stitched order at position {position}: "
                                   f"netlist {found[position:position + 1]}, stitched {expected[position:position + 1]}")

        # Clocks and synchronizer stages come from the stitching step, which
        # timed the placed design.
        attributes = {cell["name"]: cell for cell in record["cells"]}
        cells = []
        for cell in traced:
            item = dict(cell)
            if cell["kind"] != "inverter":
                item["clock"] = attributes[cell["name"]]["clock"]
                item["first_stage"] = attributes[cell["name"]]["first_stage"]
            cells.append(item)
        flops = sum(1 for cell in cells if cell["kind"] == "flop")
        chains.append({
            "scan_in":        f"scan_in[{index}]",
            "scan_out":       f"scan_out[{index}]",
            "length":         flops,
            "flops":          flops,
            "lockup_latches": [cell["name"] for cell in cells if cell["kind"] == "lockup"],
            "cells":          cells,
        })
    return chains


def write_description(path, netlist, chains):
    # One cell a line, so that the file can be compared and searched by line.
    lines = ['{"design": "dpin",', f' "netlist": {json.dumps(netlist)},', ' "chains": [']
    for position, chain in enumerate(chains):
        head = {key: value for key, value in chain.items() if key != "cells"}
        lines.append("  " + json.dumps(head)[:-1] + ', "cells": [')
        lines += ["    " + json.dumps(cell) + ("," if place < len(chain["cells"]) - 1 else "")
                  for place, cell in enumerate(chain["cells"])]
        lines.append("  ]}" + ("," if position < len(chains) - 1 else ""))
    lines.append(" ]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Scan chain description of the dpin hand-off netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitched", required=True, help="scan_chains.json of the stitching step")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        chains = describe(arguments.netlist, arguments.stitched)
    except (OSError, ValueError, KeyError, DescriptionError) as error:
        print(f"scan_chains: FAIL ({error})")
        return 1
    write_description(arguments.out, arguments.netlist.rsplit("/", 1)[-1], chains)
    for chain in chains:
        print(f"scan_chains: {chain['scan_in']:<11} -> {chain['scan_out']:<12} {chain['length']:>5} flops, "
              f"{len(chain['lockup_latches'])} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
