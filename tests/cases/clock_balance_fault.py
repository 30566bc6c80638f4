# Clock balance fault case
# Writes a copy of the tile's clock figures with every insertion 100 ps later, as if the top
# were balanced to a stale timing view.

import sys
from pathlib import Path

figures_in, figures_out = sys.argv[1:3]
lines = []
for line in Path(figures_in).read_text().split("\n"):
    if line.strip():
        clock, count, *times = line.split()
        least, most, mean, skew = (float(value) for value in times)
        line = f"{clock} {count} {least + 100:.3f} {most + 100:.3f} {mean + 100:.3f} {skew:.3f}"
    lines.append(line)
Path(figures_out).parent.mkdir(parents=True, exist_ok=True)
Path(figures_out).write_text("\n".join(lines))
print(f"wrote {figures_out} with the tile's insertion 100 ps later")
