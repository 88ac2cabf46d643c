#!/usr/bin/python3
"""Write the base-layer view of a release: the final DEF without its wiring, compressed.

A metal-only change must keep the release's base layers: the same cells in the same places, fill included
(sign-off's frozen check with base_layers kept). A rebuild on another machine does not repeat detailed routing and
the ECO after it exactly, so the release's own cells and places are committed as this view. It keeps the DEF's
header, die area, rows, tracks, components (cells, fill and taps, with their places and orientations) and pins,
and leaves out the signal and supply wiring (NETS, SPECIALNETS) and the via definitions, which a metal-only change
may alter. The output is gzip-compressed with a fixed time stamp, so that the same DEF gives the same file.

usage: base_view.py FINAL_DEF OUT.def.gz
"""

import gzip
import sys
from pathlib import Path

DROPPED = ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if not source.is_file():
        sys.exit(f"base_view: no DEF at {source}")
    kept = []
    section = None
    components = 0
    for line in source.read_text().splitlines():
        words = line.split()
        if section is None and words and words[0] in DROPPED and len(words) >= 2:
            section = words[0]
            continue
        if section is not None:
            if words[:2] == ["END", section]:
                section = None
            continue
        if words[:1] == ["COMPONENTS"]:
            components = int(words[1])
        kept.append(line)
    if section is not None:
        sys.exit(f"base_view: section {section} of {source} never ends")
    if components == 0 or not any(line.startswith("END COMPONENTS") for line in kept):
        sys.exit(f"base_view: no COMPONENTS section in {source}")
    with open(target, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as packed:
        packed.write(("\n".join(kept) + "\n").encode())
    print(f"base_view: {components} components from {source} in {target} ({target.stat().st_size} bytes)")


if __name__ == "__main__":
    main()
