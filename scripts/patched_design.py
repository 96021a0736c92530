import json
import sys

# The design file of a patched copy of the tree, for sign-off run from the project's root:
# RTL, include folders and bench files are the copy's, the bench's data stays the project's.
tree = sys.argv[1]
design = json.load(open(f"{tree}/design.json"))


def moved(paths):
    return [f"{tree}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
json.dump(design, sys.stdout, indent=2)
print()
