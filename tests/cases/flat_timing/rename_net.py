#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copy a block's SPEF with its first net inside the block that has a load renamed")
parser.add_argument("spef")
parser.add_argument("output")
args = parser.parse_args()

with open(args.spef) as handle:
    text = handle.read()

for net in re.finditer(r"(?ms)^\*D_NET (\S+) .*?^\*END$", text):
    connections = net.group(0).split("*CAP")[0]
    if re.search(r"(?m)^\*I \S+ I\b", connections) and not re.search(r"(?m)^\*P ", connections):
        break
else:
    raise SystemExit(f"{args.spef}: no net inside the block has a load")

# A mapped name is renamed in the name map, so the net's own nodes keep matching it.
name = net.group(1)
if name.startswith("*"):
    text, count = re.subn(rf"(?m)^{re.escape(name)} (\S+)$", lambda entry: f"{name} {entry.group(1)}_renamed", text, count=1)
else:
    text, count = re.subn(rf"(?m)^\*D_NET {re.escape(name)} ", f"*D_NET {name}_renamed ", text, count=1)
if count != 1:
    raise SystemExit(f"{args.spef}: net {name} not found in the name map")

with open(args.output, "w") as handle:
    handle.write(text)
print(f"renamed net {name}")
