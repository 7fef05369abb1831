#!/usr/bin/env python3
"""Copies a block model with the setup arc of hit_valid[0] made 2 ps longer."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pin = re.search(r'pin\("hit_valid\[0\]"\) \{.*?\n    \}\n', text, re.S)
body = pin.group(0)
arc = re.search(r"      timing\(\) \{\n(?:(?!      timing\(\)).)*?timing_type : setup_rising;.*?\n      \}\n",
                body, re.S)
if not arc:
    sys.exit("no setup arc on hit_valid[0]")
longer = re.sub(r'values\("(-?[0-9.]+)"\)',
                lambda value: f'values("{float(value.group(1)) + 0.002:.5f}")', arc.group(0))
with open(target, "w") as handle:
    handle.write(text.replace(body, body.replace(arc.group(0), longer)))
