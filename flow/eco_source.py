# ============================================================================
# eco_source.py                     Paths of the patched design file
# ============================================================================

import json
import sys

# The patched copy's design file names its sources relative to the copy;
# sign-off and the flow read them from the project's root.
folder = sys.argv[1].rstrip("/")
path = folder + "/design.json"
with open(path) as file:
    design = json.load(file)

design["files"] = [folder + "/" + name for name in design["files"]]
design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]
design["bench"]["data"] = [folder + "/" + name for name in design["bench"]["data"]]
design["model"] = folder + "/" + design["model"]

plusargs = []
for run in design["bench"]["plusargs"]:
    if "+cases=" in run:
        sys.exit("eco_source.py: a run of the patched bench names its own cases folder: " + run)
    plusargs.append(run + " +cases=" + folder + "/tests/cases")
design["bench"]["plusargs"] = plusargs

with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print("eco_source.py: %d sources, %d bench runs in %s" % (len(design["files"]), len(plusargs), path))
