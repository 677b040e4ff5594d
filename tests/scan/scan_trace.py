#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chains traced through the written netlist
# ============================================================================
# Usage: scan_trace.py NETLIST CHAINS_CSV MODEL_FILE... > chains.txt
# Each output line holds chain, CSV length, inversion, traced flops and
# traced inverters.

import csv
import re
import sys

CHAIN_COUNT = 16

# ---------------------------------------------------------------- netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    instances = {}
    assigns   = {}
    statement = []
    with open(path) as netlist:
        for line in netlist:
            match = ASSIGN.match(line)
            if match:
                assigns[net_name(match.group(1))] = net_name(match.group(2))
                continue
            if statement or re.match(r"^\s*\w+\s+(\\\S+|\w+)\s*\(\.", line):
                statement.append(line)
                if line.rstrip().endswith(");"):
                    match = INSTANCE.match(" ".join(part.strip() for part in statement))
                    statement = []
                    if match:
                        master, name, pins = match.groups()
                        instances[net_name(name)] = (master, {
                            pin: net_name(net) for pin, net in PIN.findall(pins)
                            if not net.strip().startswith("{")})
    return instances, assigns


# ---------------------------------------------------------------- cell outputs
def read_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        with open(path) as models:
            for line in models:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs[module] = set()
                    continue
                match = re.match(r"\s*output\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


# ---------------------------------------------------------------- trace
def main():
    netlist_path, csv_path, *model_paths = sys.argv[1:]
    instances, assigns = read_netlist(netlist_path)
    outputs = read_outputs(model_paths)

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs.get(base_name(master), ()):
            if pin in pins:
                drivers[pins[pin]] = name

    expected = {}
    with open(csv_path) as order:
        for row in csv.DictReader(order):
            expected.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))

    for chain in range(CHAIN_COUNT):
        flops = [name for _, name in sorted(expected.get(chain, []))]
        port  = f"scan_in[{chain}]"
        net   = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")

        traced    = []
        inverters = 0
        while net != port:
            name = drivers.get(net)
            if name is None:
                print(f"chain {chain}: traced back to {net}, not {port}", file=sys.stderr)
                break
            master, pins = instances[name]
            if master.startswith("SDFH"):
                traced.append(name)
                net = pins["SI"]
            elif master.startswith(("BUF", "HB")):
                net = pins["A"]
            elif master.startswith("INV"):
                inverters += 1
                net = pins["A"]
            else:
                print(f"chain {chain}: {name} ({master}) on the scan path", file=sys.stderr)
                break
        traced.reverse()

        # SDFH drives QN only, so every flop inverts. A trace that differs from
        # the CSV is reported but not fatal, because the shift decides.
        invert = (len(traced) + inverters) % 2
        if traced != flops:
            print(f"chain {chain}: netlist has {len(traced)} flops, CSV has {len(flops)}"
                  " or a different order", file=sys.stderr)
        print(f"{chain} {len(flops)} {invert} {len(traced)} {inverters}")


if __name__ == "__main__":
    main()
