#!/usr/bin/env python3
# ===========================================================================
# drop_lef_pin.py : an abstract with its first pin removed
# ===========================================================================
"""Copies a LEF abstract without its first PIN block, for the read check's fault run."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
match = re.search(r"\n  PIN (\S+)\n.*?\n  END \1\n", text, re.S)
if match is None:
    sys.exit(f"{source} has no PIN block")
with open(target, "w") as stream:
    stream.write(text[:match.start()] + "\n" + text[match.end():])
print(f"dropped pin {match.group(1)} from {source}")
