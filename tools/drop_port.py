"""Turns output ports of a netlist's module into plain wires, for an equivalence
check against a reference written without them (the scan outputs)."""
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        text = re.sub(r"^(\s*)" + re.escape(port) + r",\n", "", text, count=1, flags=re.M)
        text = re.sub(r",\s*\n(\s*)" + re.escape(port) + r"\);", ");", text, count=1)
        text = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + ";",
                      lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + port + ";",
                      text, count=1, flags=re.M)
    return text


if __name__ == "__main__":
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        netlist = handle.read()
    result = drop_ports(netlist, names)
    for name in names:
        if re.search(r"^\s*output(\s+\[[^\]]+\])?\s+" + re.escape(name) + ";", result, flags=re.M):
            sys.exit(f"drop_port: {name} is still an output")
    with open(target, "w") as handle:
        handle.write(result)
