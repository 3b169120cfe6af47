"""Puts a chain of delay cells in front of one pin of a partition in the top's netlist and SPEF."""

import re
import sys

DELAY_CELL = "sg13g2_dlygate4sd3_1"


def insert_chain(text, instance, pin, count):
    header = re.search(r"^\s*jrx_link\s+\\?%s\s*\(" % re.escape(instance), text, re.M)
    if not header:
        raise SystemExit(f"no jrx_link instance {instance}")
    end = text.index(");", header.end())
    connection = re.compile(r"\.%s\(\s*([^()]*?)\s*\)" % re.escape(pin))
    found = connection.search(text, header.end(), end)
    if not found:
        raise SystemExit(f"{instance} has no connection on {pin}")
    source = found.group(1)
    if source.startswith("\\"):
        source += " "
    names = [source] + [f"bad_{pin}_{step}" for step in range(1, count + 1)]
    text = text[:found.start()] + f".{pin}({names[-1]})" + text[found.end():]
    cells = [f"  wire {name};" for name in names[1:]]
    for step in range(count):
        cells.append(f"  {DELAY_CELL} bad_{pin}_delay{step} (.A({names[step]}), .X({names[step + 1]}));")
    last = text.rindex("endmodule")
    return text[:last] + "\n".join(cells) + "\n" + text[last:]


def insert_chain_parasitics(text, instance, pin, count):
    """The partition pin's node becomes the first delay cell's input, and each new net gets a
    small network of its own, the last one ending on the partition pin."""
    delimiter = re.search(r"^\*DELIMITER\s+(\S)", text, re.M).group(1)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text, re.M))
    keys = [key for key, name in names.items() if name == instance] + [instance]
    node = re.compile(r"(?<!\S)(?:%s)%s%s(?!\S)" % ("|".join(re.escape(key) for key in keys),
                                                   re.escape(delimiter), re.escape(pin)))
    first = f"bad_{pin}_delay0{delimiter}A"
    text, found = node.subn(first, text)
    if not found:
        raise SystemExit(f"the SPEF has no node {instance}{delimiter}{pin}")
    text = text.replace(f"{first} I *D jrx_link", f"{first} I *D {DELAY_CELL}")
    nets = []
    for step in range(1, count + 1):
        net = f"bad_{pin}_{step}"
        driver = f"bad_{pin}_delay{step - 1}{delimiter}X"
        load = f"{instance}{delimiter}{pin}" if step == count else f"bad_{pin}_delay{step}{delimiter}A"
        nets.append(f"*D_NET {net} 0.001\n*CONN\n*I {driver} O\n*I {load} I\n*CAP\n1 {net}{delimiter}1 0.001\n"
                    f"*RES\n1 {driver} {net}{delimiter}1 0.001\n2 {net}{delimiter}1 {load} 0.001\n*END\n")
    return text.rstrip("\n") + "\n\n" + "\n".join(nets)


def bad_copies(arguments, pin, count):
    if len(arguments) < 2 or len(arguments) % 2:
        raise SystemExit("usage: TOP_NETLIST OUTPUT [TOP_SPEF OUTPUT_SPEF]...")
    pairs = list(zip(arguments[0::2], arguments[1::2]))
    for number, (source, target) in enumerate(pairs):
        with open(source) as original:
            text = original.read()
        if number == 0:
            text = insert_chain(text, "u_link1", pin, count)
        else:
            text = insert_chain_parasitics(text, "u_link1", pin, count)
        with open(target, "w") as output:
            output.write(text)


if __name__ == "__main__":
    # u_link1's clock pin arrives several delay cells late, well past the tap skew limit
    bad_copies(sys.argv[1:], "link_clk", 8)
