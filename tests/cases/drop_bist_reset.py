#!/usr/bin/env python3
"""Copy the RTL with the reset taken off the memory test results.

The result registers of wru_bist_controller then clear only on a start, so
after reset they hold X until the first memory test.
"""

import pathlib
import shutil
import sys

source, target = map(pathlib.Path, sys.argv[1:])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / "wru_bist_controller.sv"
text = path.read_text()
line = "    if (!rst_n || start) begin\n"
if text.count(line) != 1:
    sys.exit("%s: expected one line '%s'" % (path, line.strip()))
path.write_text(text.replace(line, "    if (start) begin\n"))
