"""Joins each net that crosses a partition's edge into one parasitic network, for flat timing."""

import re
import sys

# Node numbers of the partitions' pieces start here, one block for each piece of a net.
PIECE_BASE = 1000000


def unescape(name):
    return name.replace("\\", "")


def literal(name, divider):
    """A flat name of the partition, whose dividers are part of the name once it sits under an instance."""
    return re.sub(r"(?<!\\)" + re.escape(divider), "\\" + divider, name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = {}
        self.units = {}
        self.divider = "/"
        self.delimiter = ":"
        with open(path) as text:
            lines = text.read().split("\n")
        section = "header"
        net = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = {"name": self.name(words[1]), "cap": float(words[2]), "conn": [], "cap_lines": [],
                       "res": []}
                self.nets[net["name"]] = net
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SystemExit(f"{path}:{number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                net = None
                section = "between"
            elif keyword in ("*P", "*I") and section == "*CONN":
                net["conn"].append((keyword, self.node(words[1]), words[2]))
            elif section == "*CAP" and len(words) in (3, 4) and words[0].isdigit():
                net["cap_lines"].append([self.node(word) for word in words[1:-1]] + [float(words[-1])])
            elif section == "*RES" and len(words) == 4 and words[0].isdigit():
                net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                self.names[keyword] = words[1]
            elif section == "ports" or (section == "*CONN" and keyword in ("*C", "*L", "*D", "*S")):
                continue
            elif section == "header":
                self.header.append(line)
                if keyword == "*DIVIDER":
                    self.divider = words[1]
                elif keyword == "*DELIMITER":
                    self.delimiter = words[1]
                elif keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                    self.units[keyword] = " ".join(words[1:])
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
        for keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if keyword not in self.units:
                raise SystemExit(f"{path}: no {keyword}")

    def name(self, word):
        return self.names.get(word, word)

    def node(self, word):
        head, colon, tail = word.partition(self.delimiter)
        return self.name(head) + colon + tail


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: flat_timing_spef.py TOP.spef PARTITION.spef OUTPUT.spef INSTANCE...")
    top = Spef(sys.argv[1])
    partition = Spef(sys.argv[2])
    instances = set(sys.argv[4:])
    if top.units != partition.units or top.delimiter != partition.delimiter:
        raise SystemExit("the two SPEF files differ in units or delimiter")
    delimiter = top.delimiter

    # the partition's net on each of its ports
    port_nets = {}
    for net in partition.nets.values():
        for kind, node, direction in net["conn"]:
            if kind == "*P":
                port_nets[unescape(node)] = net

    joined = []
    for net in top.nets.values():
        crossings = []
        for kind, node, direction in net["conn"]:
            instance, _, pin = node.rpartition(delimiter)
            if kind == "*I" and instance in instances and unescape(pin) in port_nets:
                crossings.append((node, instance, pin, direction))
        if not crossings:
            continue

        # The network belongs to the net of its driver, inside the partition where it drives out,
        # and every inner node is named after that net.
        name = net["name"]
        output = name
        for node, instance, pin, direction in crossings:
            if direction == "O":
                output = f"{instance}{top.divider}{literal(port_nets[unescape(pin)]['name'], partition.divider)}"

        # The top's nodes keep their numbers. A partition pin becomes an inner node, and each
        # partition's nodes move to a block of numbers of their own.
        junctions = {}
        def top_node(node):
            if node in junctions:
                return junctions[node]
            head, _, tail = node.rpartition(delimiter)
            if head == name and tail.isdigit():
                return f"{output}{delimiter}{tail}"
            return node

        crossed = {crossing[0] for crossing in crossings}
        conn = [entry for entry in net["conn"] if entry[1] not in crossed]
        pins = {entry[1] for entry in conn}
        caps = []
        resistors = []
        total = net["cap"]
        for index, (node, instance, pin, direction) in enumerate(crossings):
            piece = port_nets[unescape(pin)]
            base = PIECE_BASE * (index + 1)
            junctions[node] = f"{output}{delimiter}{base + PIECE_BASE - 1}"
            local = {}
            for kind, inner, inner_direction in piece["conn"]:
                if kind == "*P":
                    local[inner] = junctions[node]
                else:
                    local[inner] = f"{instance}{top.divider}{literal(inner, partition.divider)}"
                    conn.append(("*I", local[inner], inner_direction))

            def rename(node, piece=piece, local=local, base=base):
                if node in local:
                    return local[node]
                head, _, tail = node.rpartition(delimiter)
                if head == piece["name"] and tail.isdigit():
                    return f"{output}{delimiter}{base + int(tail)}"
                return None

            # Coupling capacitance is grounded on this net's node, as the timer does by default.
            for line in piece["cap_lines"]:
                own = [rename(node) for node in line[:-1]]
                own = [node for node in own if node]
                if not own:
                    raise SystemExit(f"{partition.path}: a capacitance of {piece['name']} on no node of the net")
                caps.append((own[0], line[-1]))
            for first, second, value in piece["res"]:
                ends = (rename(first), rename(second))
                if None in ends:
                    raise SystemExit(f"{partition.path}: a resistor of {piece['name']} leaves the net")
                resistors.append(ends + (value,))
            total += piece["cap"]

        for line in net["cap_lines"]:
            own = [node for node in line[:-1]
                   if node in junctions or node in pins or node.rpartition(delimiter)[0] == name]
            if not own:
                raise SystemExit(f"{top.path}: a capacitance of {name} on no node of the net")
            caps.append((top_node(own[0]), line[-1]))
        for first, second, value in net["res"]:
            resistors.append((top_node(first), top_node(second), value))
        joined.append((output, total, conn, caps, resistors))

    with open(sys.argv[3], "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n")
        for name, total, conn, caps, resistors in joined:
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, direction in conn:
                out.write(f"{kind} {node} {direction}\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps, 1):
                out.write(f"{number} {node} {value:.6g}\n")
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{number} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
    print(f"{len(joined)} nets joined across {len(instances)} partitions")


if __name__ == "__main__":
    main()
