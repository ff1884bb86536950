"""Point a copied design.json at the copy's own files, named from the project's root."""
import json
import sys

path, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{root}/{name}" for name in design["bench"]["data"]]
design["spec"] = f"{root}/{design['spec']}"
design["model"] = f"{root}/{design['model']}"
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
