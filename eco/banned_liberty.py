#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from derive_views import CORNERS, liberty_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path, help="the flow's ihp-sg13g2 platform folder")
    parser.add_argument("--banned", required=True, type=Path, help="the derived list of banned cells")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    banned = arguments.banned.read_text().split()
    if not banned:
        sys.exit(f"banned_liberty: {arguments.banned} lists no cell")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Each corner's library keeps the kit's header under a name of its own, and only the banned cells.
    for corner in CORNERS:
        source = arguments.platform / "lib" / f"sg13g2_stdcell_{corner}.lib"
        text = source.read_text()
        cells = liberty_cells(text)
        kept = [text[start:end] for name, start, end in cells if name in banned]
        if len(kept) != len(banned):
            sys.exit(f"banned_liberty: {source} holds {len(kept)} of the {len(banned)} banned cells")
        header = re.sub(r"library\s*\(\s*\"?\w+\"?\s*\)", f"library (sg13g2_banned_{corner})", text[:cells[0][1]], count=1)
        target = arguments.out / f"sg13g2_banned_{corner}.lib"
        target.write_text(header + "".join(kept) + "}\n")
        print(f"banned_liberty: {target.name}: {len(kept)} cells")


if __name__ == "__main__":
    main()
