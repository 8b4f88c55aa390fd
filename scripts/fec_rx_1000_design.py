"""Write the fec_rx_1000 design file from design.json.

The RTL and the model move into the patched copy that make fec_rx_1000-src writes, since the
sign-off command resolves design paths from the project's root. The bench and its cases stay at
the root, and the clock becomes 1000 MHz.

usage: python3 scripts/fec_rx_1000_design.py SOURCE_FOLDER OUTPUT_JSON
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
        sys.exit(f"fec_rx_1000_design: {copy} does not exist; run make fec_rx_1000-src first")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
design["clocks"] = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}]
design["flow"]["sdc"] = ["constraints/fec_rx_1000_func.sdc"]
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
print(f"fec_rx_1000_design: wrote {output}")
