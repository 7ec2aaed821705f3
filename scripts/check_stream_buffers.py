#!/usr/bin/env python3
"""Doha-VPE quad cluster streaming port buffers"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PES = 4


def read_module(path, name):
    """Ports and instances of one module: ({port: direction}, [(master, instance, {pin: net})])."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(name), text, re.S | re.M)
    if not match:
        sys.exit("check_stream_buffers: no module %s in %s" % (name, path))
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for port in names.replace(" ", "").split(","):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (port, bit)] = direction
            else:
                ports[port] = direction
    instances = []
    for master, instance, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # A whole bus, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                connections[pin] = net
        instances.append((master, instance, connections))
    return ports, instances


def loads_by_net(instances):
    nets = defaultdict(list)
    for master, instance, pins in instances:
        for pin, net in pins.items():
            nets[net].append((master, instance, pin))
    return nets


def streaming(port):
    return port.startswith("in_") or port.startswith("out_")


def check_pe(path, faults):
    """Each streaming port of the PE meets one buffer and nothing else inside the PE."""
    ports, instances = read_module(path, "doha_vpe_compact")
    nets = loads_by_net(instances)
    names = sorted(port for port in ports if streaming(port))
    if len(names) != 262:
        faults.append("the PE has %d streaming ports, not 262" % len(names))
    for port in names:
        pins = nets.get(port, [])
        expected = "A" if ports[port] == "input" else "Y"
        if len(pins) != 1 or not pins[0][0].startswith("BUF") or pins[0][2] != expected:
            faults.append("PE port %s meets %s inside the PE, not one buffer's %s" % (port, pins or "nothing", expected))
    return len(names)


def check_cluster(path, faults):
    """Each streaming port of the cluster is one wire to the end PE's pin of the same name."""
    ports, instances = read_module(path, "doha_vpe_quad")
    nets = loads_by_net(instances)
    names = sorted(port for port in ports if streaming(port))
    for port in names:
        pe = "u_pe0" if port.startswith("in_") else "u_pe%d" % (PES - 1)
        pins = [(instance, pin) for master, instance, pin in nets.get(port, [])]
        if pins != [(pe, port)]:
            faults.append("cluster port %s meets %s, not only %s/%s" % (port, pins or "nothing", pe, port))
    return len(names)


def main():
    parser = argparse.ArgumentParser(description="check that the cluster's streaming ports are buffered inside the PEs")
    parser.add_argument("--cluster", required=True, help="the cluster's final netlist")
    parser.add_argument("--pe", required=True, help="the PE's final netlist")
    args = parser.parse_args()
    faults = []
    pe_ports = check_pe(args.pe, faults)
    cluster_ports = check_cluster(args.cluster, faults)
    for fault in faults[:20]:
        print("check_stream_buffers: FAIL %s" % fault)
    if len(faults) > 20:
        print("check_stream_buffers: FAIL and %d more" % (len(faults) - 20))
    if cluster_ports != pe_ports:
        print("check_stream_buffers: FAIL the cluster has %d streaming ports, the PE %d" % (cluster_ports, pe_ports))
        faults.append("count")
    if faults:
        sys.exit(1)
    print("check_stream_buffers: PASS %d streaming ports, each a bare wire to its end PE, where one buffer meets it"
          % cluster_ports)


if __name__ == "__main__":
    main()
