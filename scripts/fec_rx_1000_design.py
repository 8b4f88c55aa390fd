"""Write the design file of a level built from the release 1.1 sources, from design.json.

The RTL and the model move into the patched copy that make LEVEL-src writes, since the sign-off
command resolves design paths from the project's root. The bench and its cases stay at the root.
The clock and the flow's functional SDC are the speed grade's (1000 MHz) unless given: fec_rx_wide
passes fec_rx's period and SDC.

usage: python3 scripts/fec_rx_1000_design.py SOURCE_FOLDER OUTPUT_JSON [PERIOD_NS SDC]
"""

import json
import pathlib
import sys

if len(sys.argv) not in (3, 5):
    sys.exit("usage: fec_rx_1000_design.py SOURCE_FOLDER OUTPUT_JSON [PERIOD_NS SDC]")
source, output = sys.argv[1], pathlib.Path(sys.argv[2])
period, sdc = (float(sys.argv[3]), sys.argv[4]) if len(sys.argv) == 5 else (1.0, "constraints/fec_rx_1000_func.sdc")
root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
if not (root / sdc).exists():
    sys.exit(f"fec_rx_1000_design: {sdc} does not exist")


def moved(path):
    copy = f"{source}/{path}"
    if not (root / copy).exists():
        sys.exit(f"fec_rx_1000_design: {copy} does not exist; run make fec_rx_1000-src first")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
design["clocks"] = [{"port": "clk", "period_ns": period, "target_ns": period}]
design["flow"]["sdc"] = [sdc]
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
print(f"fec_rx_1000_design: wrote {output}")
