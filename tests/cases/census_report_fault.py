# Clock census fault case
# Writes a copy of a sign-off report with one figure taken out.

import json
import sys
from pathlib import Path

report_in, report_out, figure = sys.argv[1:4]

# Take the figure out
report = json.loads(Path(report_in).read_text())
del report["figures"][figure]
Path(report_out).parent.mkdir(parents=True, exist_ok=True)
Path(report_out).write_text(json.dumps(report, indent=1))
print(f"wrote {report_out} without {figure}")
