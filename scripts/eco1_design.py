"""Write the release 1.1 ECO level's design file from design.json.

Every source, bench, data and model path moves into the patched copy that make eco1-src writes,
because the sign-off command resolves design paths from the project's root. The specification
stays the project's own document, which describes both releases.

usage: python3 scripts/eco1_design.py SOURCE_FOLDER OUTPUT_JSON
"""

import json
import pathlib
import sys

source, output = sys.argv[1], pathlib.Path(sys.argv[2])
root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())


def moved(path):
    copy = f"{source}/{path}"
    if not (root / copy).exists():
        sys.exit(f"eco1_design: {copy} does not exist; run make eco1-src first")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco1_design: wrote {output}")
