#!/usr/bin/env python3
"""Copy a netlist with one flop taken out of one scan chain.

The scan input of flop N of the chain (counted from 0 at scan_in) is moved
to the net that feeds flop N-1, so the chain is one flop shorter and flips
its inversion. Prints the line that the scan check must give for that chain,
as a regular expression.
"""

import re
import sys


def scan_input(text, flop):
    match = re.search(r"\s\\?%s\s+\((.*?)\);" % re.escape(flop), text, flags=re.S)
    if match is None:
        sys.exit("no instance %s" % flop)
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if pin is None:
        sys.exit("%s has no SI pin" % flop)
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


source, chains, chain, position, target = sys.argv[1:]
chain, position = int(chain), int(position)

for line in open(chains):
    fields = line.split()
    if int(fields[0]) == chain:
        flops = [flop.replace("\\", "") for flop in fields[2:]]
        break
else:
    sys.exit("no chain %d in %s" % (chain, chains))

text = open(source).read()
start, end, _ = scan_input(text, flops[position])
_, _, previous_net = scan_input(text, flops[position - 1])
open(target, "w").write(text[:start] + previous_net + text[end:])

length = len(flops)
inverted = " inverted" if (length - 1) % 2 else ""
print("^chain %d: %d flops, .*, trace differs at flop %d, walking one after %d%s, walking zero after %d%s, .*: FAIL$"
      % (chain, length, position, length - 1, inverted, length - 1, inverted))
