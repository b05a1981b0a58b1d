#!/usr/bin/env python3
# Design description of revision A1

import json
import sys

source, copy, target = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)


# Point the RTL, the bench and the reference model at the patched copy
def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "model", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"a1_design: {target} from {source}, sources in {copy}")
