#!/usr/bin/env python3
import argparse
import re
import sys

MAPPED = re.compile(r"\*(\d+)")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []
        self.caps = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = {}
        self.read()

    def read(self):
        names = {}

        def resolve(token):
            return MAPPED.sub(lambda match: names.get(match.group(1), match.group(0)), token)

        section = "header"
        net = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                keyword = words[0]
                if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = keyword
                    continue
                if keyword == "*D_NET":
                    net = Net(resolve(words[1]), float(words[2]))
                    self.nets[net.name] = net
                    section = "net"
                    continue
                if keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{self.path}:{number}: {keyword} outside a net")
                    section = keyword
                    continue
                if keyword == "*END":
                    net = None
                    section = "between"
                    continue

                if section == "header":
                    self.header.append(line)
                    if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                        self.units[keyword] = " ".join(words[1:])
                elif section == "*NAME_MAP":
                    names[keyword[1:]] = words[1]
                elif section == "*PORTS":
                    self.ports.append(" ".join([resolve(words[0])] + words[1:]))
                elif section == "*CONN" and keyword in ("*P", "*I"):
                    net.connections.append([keyword, resolve(words[1])] + words[2:])
                elif section == "*CAP" and len(words) in (3, 4):
                    net.caps.append([resolve(word) for word in words[1:-1]] + [words[-1]])
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append([resolve(words[1]), resolve(words[2]), words[3]])
                else:
                    raise SpefError(f"{self.path}:{number}: cannot read '{line[:60]}'")
        if self.units.get("*DELIMITER") != ":" or self.units.get("*DIVIDER") != "/":
            raise SpefError(f"{self.path} must use ':' as delimiter and '/' as divider")


def stitch(top, block, instances):
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top.units.get(key) != block.units.get(key):
            raise SpefError(f"{key} differs: {top.units.get(key)} against {block.units.get(key)}")

    boundary = {}
    for net in block.nets.values():
        for connection in net.connections:
            if connection[0] == "*P":
                boundary[connection[1]] = net

    # top net at each partition pin
    attached = {}
    for net in top.nets.values():
        for connection in net.connections:
            instance, _, pin = connection[1].partition(":")
            if connection[0] == "*I" and instance in instances:
                if pin not in boundary:
                    raise SpefError(f"{net.name} reaches {connection[1]}, which is no port net of the partition")
                attached[(instance, pin)] = net

    # the junction at a partition pin becomes an internal node, numbered above both levels' own nodes
    junctions = {}
    for serial, (instance, pin) in enumerate(sorted(attached)):
        junctions[(instance, pin)] = f"{attached[(instance, pin)].name}:{9_000_000 + serial}"

    def top_node(node):
        instance, _, pin = node.partition(":")
        return junctions.get((instance, pin), node)

    merged = {}
    for net in top.nets.values():
        copy = Net(net.name, net.total)
        copy.connections = [c for c in net.connections if top_node(c[1]) == c[1]]
        copy.caps = [[top_node(node) for node in cap[:-1]] + [cap[-1]] for cap in net.caps]
        copy.resistors = [[top_node(res[0]), top_node(res[1]), res[2]] for res in net.resistors]
        merged[net.name] = copy

    for index, instance in enumerate(instances):
        offset = 1_000_000 * (index + 1)
        owner = {}
        for name in block.nets:
            port = next((c[1] for c in block.nets[name].connections if c[0] == "*P"), None)
            if port is not None and (instance, port) in attached:
                owner[name] = (attached[(instance, port)].name, offset)
            else:
                owner[name] = (f"{instance}/{name}", 0)

        def node_name(node):
            if ":" not in node:
                if (instance, node) in junctions:
                    return junctions[(instance, node)]
                if node in boundary:
                    return f"{owner[boundary[node].name][0]}:{8_000_000}"
                raise SpefError(f"node {node} of the partition is neither a port nor numbered")
            head, _, tail = node.rpartition(":")
            if head in owner:
                if not tail.isdigit():
                    raise SpefError(f"node {node} of the partition has no number")
                name, shift = owner[head]
                return f"{name}:{int(tail) + shift}"
            return f"{instance}/{head}:{tail}"

        for name, net in block.nets.items():
            target_name = owner[name][0]
            if target_name not in merged:
                merged[target_name] = Net(target_name, 0.0)
            target = merged[target_name]
            target.total += net.total
            for connection in net.connections:
                if connection[0] == "*P":
                    continue
                target.connections.append([connection[0], node_name(connection[1])] + connection[2:])
            target.caps += [[node_name(node) for node in cap[:-1]] + [cap[-1]] for cap in net.caps]
            target.resistors += [[node_name(res[0]), node_name(res[1]), res[2]] for res in net.resistors]
    return merged


def write(path, top, nets):
    with open(path, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        if top.ports:
            handle.write("\n*PORTS\n")
            for port in top.ports:
                handle.write(port + "\n")
        for net in nets.values():
            handle.write(f"\n*D_NET {net.name} {net.total:g}\n*CONN\n")
            for connection in net.connections:
                handle.write(" ".join(connection) + "\n")
            handle.write("*CAP\n")
            for number, cap in enumerate(net.caps, 1):
                handle.write(f"{number} {' '.join(cap)}\n")
            if net.resistors:
                handle.write("*RES\n")
                for number, resistor in enumerate(net.resistors, 1):
                    handle.write(f"{number} {' '.join(resistor)}\n")
            handle.write("*END\n")


def main():
    parser = argparse.ArgumentParser(prog="checks/stitch_spef.py")
    parser.add_argument("--top", required=True, help="parasitics of the top level")
    parser.add_argument("--block", required=True, help="parasitics of the partition")
    parser.add_argument("--out", required=True, help="flat parasitics to write")
    parser.add_argument("instances", nargs="+", help="instances of the partition in the top")
    arguments = parser.parse_args()
    try:
        top = Spef(arguments.top)
        block = Spef(arguments.block)
        nets = stitch(top, block, arguments.instances)
        write(arguments.out, top, nets)
    except (SpefError, OSError, ValueError) as error:
        sys.exit(f"stitch_spef: {error}")
    print(f"stitch_spef: {len(top.nets)} top nets and {len(arguments.instances)} x {len(block.nets)} "
          f"partition nets into {len(nets)} nets in {arguments.out}")


if __name__ == "__main__":
    main()
