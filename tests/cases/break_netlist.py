#!/usr/bin/env python3
"""Broken netlist copies for the simulation checks"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

from scan_shift import (BUFFER, FLOP, Library, read_netlist, read_scan_ports,  # noqa: E402
                        split_scan_ports, trace_chains)


def instance_span(text, name):
    """Start and end of one instance statement in the netlist text."""
    written = re.escape(name + " " if name.startswith("\\") else name)
    match = re.search(r"^\s*\w+\s+" + written + r"\s*\(", text, flags=re.M)
    if not match:
        sys.exit(f"break_netlist: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"break_netlist: no pin {pin} in {statement[:80]}")
    return match


def break_scan(text, modules, chain_index, pin):
    """Leave the scan input of the middle flop of one partition chain unconnected, or tie its scan enable low."""
    name = next(iter(modules))
    module = modules[name]
    library = Library(modules)
    _, patterns, _ = read_scan_ports("signoff/flu_pipe.toml")
    scan_in, scan_out = split_scan_ports(module, patterns)
    chains, _ = trace_chains(module, library, scan_in, scan_out)
    chain = chains[chain_index]
    flop = chain.flops[chain.length // 2]
    start, end = instance_span(text, flop)
    statement = text[start:end]
    match = connection(statement, pin)
    value = "" if pin == "SI" else "1'b0"
    print(f"break_netlist: {pin} of {flop} now ({value}), flop {chain.length // 2} of chain {chain_index} "
          f"({chain.length} flops)")
    return text[:start] + statement[:match.start()] + f".{pin}({value})" + statement[match.end():] + text[end:]


def hold_output(text, modules, linked, port):
    """Take the reset from the flop behind an output port: its D is tied to its own QN, so it never leaves X."""
    name = next(name for name in modules
                if not any(i.master == name for m in modules.values() for i in m.instances))
    module = modules[name]
    graph = module.graph(Library({**linked, **modules}))
    net = graph.find(port)
    while True:
        driver = graph.drivers.get(net)
        if driver is None:
            sys.exit(f"break_netlist: {port} has no flop behind it")
        instance, _ = driver
        if FLOP.match(instance.master):
            break
        if not BUFFER.match(instance.master):
            sys.exit(f"break_netlist: {port} is driven through {instance.master}, not a flop and buffers")
        net = graph.pin_net(instance, "A")
    start, end = instance_span(text, instance.name)
    statement = text[start:end]
    output = connection(statement, "QN").group(1)
    match = connection(statement, "D")
    print(f"break_netlist: {instance.name} ({instance.master}) drives {port}; its D now takes its own QN")
    return text[:start] + statement[:match.start()] + f".D({output})" + statement[match.end():] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut-scan", "scan-enable-low", "hold-output"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=1, help="partition chain to cut")
    parser.add_argument("--port", default="cfg_phase", help="output whose flop loses its reset")
    parser.add_argument("--link", help="netlist of the partition that the netlist places")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    modules = read_netlist(args.netlist)
    if args.fault == "cut-scan":
        text = break_scan(text, modules, args.chain, "SI")
    elif args.fault == "scan-enable-low":
        text = break_scan(text, modules, args.chain, "SE")
    else:
        text = hold_output(text, modules, read_netlist(args.link) if args.link else {}, args.port)
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    print(f"break_netlist: wrote {args.copy}")


if __name__ == "__main__":
    main()
