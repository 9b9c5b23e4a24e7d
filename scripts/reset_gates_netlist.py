#!/usr/bin/env python3
# Clock gate enables in reset, on a netlist

import json
import re
import sys


def tie(netlist, flop, output):
    # Drive the reset register's output QN to 1, which holds its domain in reset
    with open(netlist) as file:
        text = file.read()
    pattern = re.compile(r"(DFF\w+\s+\\?" + re.escape(flop) + r"\s*\((?:[^;]*?))\.QN\(([^()]*?)\)", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit(f"reset_gates: found {len(found)} instances of {flop} in {netlist}")
    net = found[0][1].strip()
    text = pattern.sub(lambda match: match.group(1) + ".QN()", text)
    end = text.rfind("endmodule")
    text = text[:end] + f"  assign {net} = 1'b1;\n" + text[end:]
    with open(output, "w") as file:
        file.write(text)
    print(f"reset_gates: {flop} output {net} tied to 1 in {output}")


def load(path):
    with open(path) as file:
        module = json.load(file)["modules"]["homer_acq"]
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name
    return module, drivers, ports


def constant_flops(cells):
    flops = [name for name, cell in cells.items() if re.match(r"(DFF|SDF)", cell["type"])]
    if not flops:
        raise SystemExit("reset_gates: no flops in the netlist")
    return flops, {name for name in flops if cells[name]["connections"]["D"][0] in ("0", "1")}


def judge(path, domain, exempt, always_constant):
    module, drivers, ports = load(path)
    cells = module["cells"]

    # A flop whose data input becomes constant while its domain is in reset is a reset flop.
    # Flops with a constant input in the untouched netlist are left out.
    flops, constant = constant_flops(cells)
    reset_flops = sorted(constant - always_constant)

    # Walk each reset flop's clock up to the port, and require every gate on the way to be open
    gates_seen = {}
    closed = {}
    for flop in reset_flops:
        bit = cells[flop]["connections"]["CLK"][0]
        while bit not in ports:
            if bit not in drivers:
                raise SystemExit(f"reset_gates: clock of {flop} has no driver")
            name, port = drivers[bit]
            cell = cells[name]
            if not cell["type"].startswith("ICG") or port != "GCLK":
                raise SystemExit(f"reset_gates: clock of {flop} comes from {name} ({cell['type']})")
            enable = cell["connections"]["ENA"][0]
            gates_seen[name] = gates_seen.get(name, 0) + 1
            if enable != "1" and name not in exempt:
                closed.setdefault(name, []).append(flop)
            bit = cell["connections"]["CLK"][0]

    print(f"reset_gates: netlist {domain} domain: {len(reset_flops)} of {len(flops)} flops have a reset, "
          f"behind {len(gates_seen)} clock gates, {len(always_constant)} flops with a constant input left out")
    if not reset_flops:
        raise SystemExit(f"reset_gates: no reset flop found in the {domain} domain")
    for gate, flops_behind in sorted(closed.items()):
        print(f"reset_gates: netlist {domain} domain: gate {gate} is not forced open by the reset, "
              f"{len(flops_behind)} reset flops behind it, for example {flops_behind[0]}")
    return len(closed)


def main():
    if sys.argv[1:2] == ["tie"] and len(sys.argv) == 5:
        tie(*sys.argv[2:5])
    elif sys.argv[1:2] == ["judge"] and len(sys.argv) == 5:
        module, _, _ = load(sys.argv[2])
        _, always_constant = constant_flops(module["cells"])
        closed = judge(sys.argv[3], "core", set(), always_constant)
        closed += judge(sys.argv[4], "axi", {"u_axi_gate.u_icg"}, always_constant)
        sys.exit(1 if closed else 0)
    else:
        raise SystemExit("usage: reset_gates_netlist.py tie NETLIST FLOP OUTPUT | judge BASE_JSON CORE_JSON AXI_JSON")


main()
