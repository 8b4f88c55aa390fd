"""Write the design file of fec_rx_1000b-eco2 from design.json.

Every source, bench, data and model path moves into the patched copy that make eco2-src writes,
because the sign-off command resolves design paths from the project's root, and the clock is the
speed grade's 1000 MHz.

usage: python3 scripts/eco2_design.py SOURCE_FOLDER OUTPUT_JSON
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
        sys.exit(f"eco2_design: {copy} does not exist; run make eco2-src first")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["clocks"] = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}]
design["flow"]["sdc"] = ["constraints/fec_rx_1000_func.sdc"]
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco2_design: wrote {output}")
