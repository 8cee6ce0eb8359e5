#!/usr/bin/env python3
# design.json of the speed grade's copy: sources, bench and constraints from
# the copy, line_clk at 748 ps, and the short line reset run

import json
import sys
from pathlib import Path

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.loads(Path(source).read_text())


def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "model", "constraints") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = "flow/fast.mk"
design["flow"]["sdc"] = [f"{copy}/constraints/func_fast.sdc"]
design["bench"]["plusargs"].append("+test=line_reset_short")
for clock in design["clocks"]:
    if clock["port"] == "line_clk":
        clock["period_ns"] = 0.748
        clock["target_ns"] = 0.748
print(json.dumps(design, indent=2))
