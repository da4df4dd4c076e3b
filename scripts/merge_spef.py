#!/usr/bin/env python3
# usage: merge_spef.py TOP.spef INSTANCE=BLOCK.spef [INSTANCE=BLOCK.spef ...] OUTPUT.spef
# OpenSTA keeps the parasitics of each level apart when a block's SPEF is read with -path, so a net
# through a partition pin stays partly unannotated. This joins them into one flat SPEF, with every
# block net renamed below its instance and each block port net merged into the top net at that pin,
# where the pin becomes an internal node.
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = {}
        self.cap_unit = 1e-12
        self.res_unit = 1.0
        self.read(path)
        self.port_nets = {}
        for net in self.nets.values():
            for conn in net.conns:
                if conn[0] == "*P":
                    self.port_nets[unescape(conn[1])] = net.name

    def expand(self, token):
        if token.startswith("*") and ":" in token:
            left, right = token.rsplit(":", 1)
            return self.names.get(left, left) + ":" + right
        return self.names.get(token, token)

    def read(self, path):
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = Net(self.expand(words[1]), float(words[2]))
                    self.nets[net.name] = net
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key == "*C_UNIT":
                        self.cap_unit = float(words[1]) * UNITS[words[2].upper()]
                    elif key == "*R_UNIT":
                        self.res_unit = float(words[1]) * UNITS[words[2].upper()]
                elif section == "names":
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append(line.strip())
                elif section == "*CONN":
                    net.conns.append([words[0], self.expand(words[1])] + words[2:])
                elif section == "*CAP":
                    net.caps.append([self.expand(word) for word in words[1:-1]] + [float(words[-1])])
                elif section == "*RES":
                    net.res.append([self.expand(words[1]), self.expand(words[2]), float(words[3])])
                else:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")


def unescape(name):
    return name.replace("\\", "")


# block names are flat, so a divider inside one is escaped once the instance path stands before it
def below(instance, name):
    return f"{instance}/" + re.sub(r"(?<!\\)/", r"\\/", name)


def node_index(node, net_name):
    if node.startswith(net_name + ":"):
        index = node[len(net_name) + 1:]
        if index.isdigit():
            return int(index)
    return 0


# where each port net of each block instance goes: its joined net, an offset for its internal
# nodes, and the index of the node that replaces the pin
def plan(top, blocks):
    joined = {}
    for net in top.nets.values():
        used = max([node_index(node, net.name) for row in net.caps + net.res for node in row[:-1]] + [0])
        for conn in net.conns:
            if conn[0] != "*I":
                continue
            instance, pin = conn[1].rsplit(":", 1)
            if instance not in blocks:
                continue
            block = blocks[instance]
            port_net = block.port_nets.get(unescape(pin))
            if port_net is None:
                raise SystemExit(f"{instance} has no port net for pin {pin}")
            inner = block.nets[port_net]
            size = max([node_index(node, port_net) for row in inner.caps + inner.res for node in row[:-1]] + [0])
            joined[(instance, port_net)] = (net.name, used + 1, used + size + 2, pin)
            used += size + 2
    for instance, block in blocks.items():
        for port_net in block.port_nets.values():
            if (instance, port_net) not in joined:
                name = below(instance, port_net)
                inner = block.nets[port_net]
                size = max([node_index(node, port_net) for row in inner.caps + inner.res for node in row[:-1]] + [0])
                joined[(instance, port_net)] = (name, 0, size + 1, None)
    return joined


def rename_block_node(node, instance, block, joined):
    if ":" not in node:
        port_net = block.port_nets.get(unescape(node))
        if port_net is None:
            raise SystemExit(f"{instance}: node {node} is neither a pin nor a port")
        name, _, boundary, _ = joined[(instance, port_net)]
        return f"{name}:{boundary}"
    left, right = node.rsplit(":", 1)
    if (instance, left) in joined:
        if not right.isdigit():
            raise SystemExit(f"{instance}: node {node} has no numeric index")
        name, offset, _, _ = joined[(instance, left)]
        return f"{name}:{offset + int(right)}"
    return f"{below(instance, left)}:{right}"


def rename_top_node(node, blocks, joined, top):
    if ":" in node:
        instance, pin = node.rsplit(":", 1)
        if instance in blocks:
            port_net = blocks[instance].port_nets[unescape(pin)]
            name, _, boundary, _ = joined[(instance, port_net)]
            return f"{name}:{boundary}"
    return node


def write_net(out, name, total, conns, caps, res):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for conn in conns:
        out.write(" ".join(conn) + "\n")
    out.write("*CAP\n")
    for index, row in enumerate(caps, 1):
        out.write(f"{index} {' '.join(row[:-1])} {row[-1]:.6g}\n")
    out.write("*RES\n")
    for index, row in enumerate(res, 1):
        out.write(f"{index} {row[0]} {row[1]} {row[2]:.6g}\n")
    out.write("*END\n\n")


def block_rows(rows, instance, block, joined, scale):
    return [[rename_block_node(node, instance, block, joined) for node in row[:-1]] + [row[-1] * scale]
            for row in rows]


def block_conns(conns, instance):
    return [[conn[0], below(instance, conn[1])] + conn[2:] for conn in conns if conn[0] != "*P"]


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: merge_spef.py TOP.spef INSTANCE=BLOCK.spef ... OUTPUT.spef")
    top = Spef(sys.argv[1])
    files = {}
    blocks = {}
    for argument in sys.argv[2:-1]:
        instance, path = argument.split("=", 1)
        if path not in files:
            files[path] = Spef(path)
        blocks[instance] = files[path]
    joined = plan(top, blocks)

    with open(sys.argv[-1], "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top.ports:
            out.write(port + "\n")
        out.write("\n")

        for net in top.nets.values():
            conns = [conn for conn in net.conns if not (conn[0] == "*I" and conn[1].rsplit(":", 1)[0] in blocks)]
            caps = [[rename_top_node(node, blocks, joined, top) for node in row[:-1]] + [row[-1]] for row in net.caps]
            res = [[rename_top_node(node, blocks, joined, top) for node in row[:-1]] + [row[-1]] for row in net.res]
            total = net.total
            for (instance, port_net), (name, _, _, _) in joined.items():
                if name != net.name:
                    continue
                block = blocks[instance]
                inner = block.nets[port_net]
                scale = block.cap_unit / top.cap_unit
                conns += block_conns(inner.conns, instance)
                caps += block_rows(inner.caps, instance, block, joined, scale)
                res += block_rows(inner.res, instance, block, joined, block.res_unit / top.res_unit)
                total += inner.total * scale
            write_net(out, net.name, total, conns, caps, res)

        for instance, block in blocks.items():
            cap_scale = block.cap_unit / top.cap_unit
            res_scale = block.res_unit / top.res_unit
            for net in block.nets.values():
                if (instance, net.name) in joined:
                    name, _, _, pin = joined[(instance, net.name)]
                    if pin is not None:
                        continue
                else:
                    name = below(instance, net.name)
                write_net(out, name, net.total * cap_scale, block_conns(net.conns, instance),
                          block_rows(net.caps, instance, block, joined, cap_scale),
                          block_rows(net.res, instance, block, joined, res_scale))


if __name__ == "__main__":
    main()
