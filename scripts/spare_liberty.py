"""Write a Liberty file that holds only the spare cell types, for mapping a metal ECO onto spares.

usage: python3 scripts/spare_liberty.py OUTPUT CELL... -- LIBERTY...
"""

import gzip
import sys


def cell_groups(text):
    """(name, text) of every cell group, by brace count."""
    position = 0
    while True:
        start = text.find("cell (", position)
        if start < 0:
            return
        name = text[start + 6:text.index(")", start)].strip().strip('"')
        depth = 0
        index = text.index("{", start)
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield name, text[start:index + 1], start
        position = index + 1


output = sys.argv[1]
split = sys.argv.index("--")
wanted = sys.argv[2:split]
header = None
found = {}
for path in sys.argv[split + 1:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    for name, group, start in cell_groups(text):
        if header is None:
            header = text[:start]
        if name in wanted:
            found[name] = group
missing = [name for name in wanted if name not in found]
if missing:
    sys.exit(f"spare_liberty: no cell {' '.join(missing)} in the libraries")
with open(output, "w") as stream:
    stream.write(header)
    for name in wanted:
        stream.write("  " + found[name] + "\n")
    stream.write("}\n")
print(f"spare_liberty: {len(wanted)} cells in {output}")
