#!/usr/bin/env python3
# design.json of the patched copy of the base and ECO revisions: sources
# and bench from the copy, and the short line reset run

import json
import sys
from pathlib import Path

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.loads(Path(source).read_text())


def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"].append("+test=line_reset_short")
print(json.dumps(design, indent=2))
