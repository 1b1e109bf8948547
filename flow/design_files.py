#!/usr/bin/env python3
"""Design file list"""
import json
import sys

with open(sys.argv[1]) as handle:
    files = json.load(handle)["files"]

if not files:
    sys.exit(f"{sys.argv[1]}: no RTL files listed")

print(" ".join(files))
