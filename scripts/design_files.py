#!/usr/bin/env python3

import json
import sys
from pathlib import Path

if not Path("design.json").exists():
    sys.exit("design.json is missing")
value = json.loads(Path("design.json").read_text())
for key in sys.argv[1].split("."):
    value = value[key]
print(" ".join(value) if isinstance(value, list) else value)
