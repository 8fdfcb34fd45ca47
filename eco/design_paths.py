import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def moved(names):
    result = []
    for name in names:
        if name.split("/")[0] in ("rtl", "tb"):
            name = f"{source}/{name}"
        if not Path(name).is_file():
            sys.exit(f"design.json names {name}, which does not exist")
        result.append(name)
    return result


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
(source / "design.json").write_text(json.dumps(design, indent=2) + "\n")
