# IR drop split fault case
# Writes a copy of a tile's sign-off report with its drop raised to 0.6% on every net, and a
# copy of the top's bump list without its last VDD point.

import json
import re
import sys
from pathlib import Path

report_in, report_out, bumps_in, bumps_out = sys.argv[1:5]

# Raise the tile's drop
report = json.loads(Path(report_in).read_text())
check = report["checks"]["ir"]
for item in check["items"]:
    if item["name"].startswith("drop/"):
        item["text"] = re.sub(r"^\s*[-0-9.eE+]+ %", "0.6 %", item["text"])
check["figures"]["ir_drop_pct"]["value"] = 0.6
Path(report_out).parent.mkdir(parents=True, exist_ok=True)
Path(report_out).write_text(json.dumps(report, indent=1))
print(f"wrote {report_out} with a drop of 0.6%")

# Drop the last VDD point
lines = Path(bumps_in).read_text().splitlines()
start = lines.index("sources.VDD = [")
end = lines.index("]", start)
del lines[end - 1]
lines[end - 2] = lines[end - 2].rstrip(",")
Path(bumps_out).write_text("\n".join(lines) + "\n")
print(f"wrote {bumps_out} without its last VDD point")
