#!/usr/bin/env python3
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# header bank 0 mirrored, so its pins face east
bank = re.compile(r"(- u_header_bank0\.macro fakeram_256x128 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N\b")
text, banks = bank.subn(r"\1FN", text, count=1)

# ld_req_valid moved from the east edge to the west edge
pin = re.compile(r"(- ld_req_valid \+ NET ld_req_valid .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )([NSEW]|F[NSEW])( ;)", re.S)
text, pins = pin.subn(r"\g<1>0\3W\5", text, count=1)

if banks != 1 or pins != 1:
    sys.exit(f"break_floorplan: found {banks} bank and {pins} pin placements in {source}")

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as out:
    out.write(text)
