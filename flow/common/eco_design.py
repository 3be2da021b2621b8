# Design descriptions of an ECO's source copy

import json
import os
import sys

copy, root = (os.path.abspath(path) for path in sys.argv[1:3])
prefix = os.path.relpath(copy, root)
copied = ("rtl", "tb", "designs", "model", "tests/cases")


# Point a path of the copied folders into the copy
def moved(path):
    if any(path == folder or path.startswith(folder + "/") for folder in copied):
        return os.path.join(prefix, path)
    return path


folder = os.path.join(copy, "designs")
names = sorted(name for name in os.listdir(folder) if name.endswith(".json"))
if not names:
    sys.exit(f"eco_design: no design description in {folder}")

for name in names:
    path = os.path.join(folder, name)
    with open(path) as source:
        design = json.load(source)
    count = 0

    # Move the file lists of the design and its bench
    for part, keys in ((design, ("files", "inc")), (design.get("bench") or {}, ("files", "inc", "data"))):
        for key in keys:
            paths = part.get(key) or []
            part[key] = [moved(entry) for entry in paths]
            count += sum(entry != moved(entry) for entry in paths)

    # Move the reference model
    if design.get("model"):
        count += design["model"] != moved(design["model"])
        design["model"] = moved(design["model"])

    # Check that every named file or folder exists
    bench = design.get("bench") or {}
    for entry in design["files"] + (bench.get("files") or []) + ([design["model"]] if design.get("model") else []):
        if not os.path.isfile(os.path.join(root, entry)):
            sys.exit(f"eco_design: {name} names {entry}, which does not exist")
    for entry in bench.get("data") or []:
        if not os.path.exists(os.path.join(root, entry)):
            sys.exit(f"eco_design: {name} names the bench data {entry}, which does not exist")

    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"eco_design: {name}, {count} paths moved under {prefix}")
