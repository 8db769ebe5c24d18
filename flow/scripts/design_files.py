#!/usr/bin/env python3
"""RTL files of the design, for the flow."""

import json
import pathlib
import sys

relative = "--relative" in sys.argv
root = pathlib.Path(sys.argv[-1])
design = root / "design.json"
if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
else:
    files = sorted((root / "rtl").glob("*.sv"))
missing = [str(path) for path in files if not path.exists()]
if missing or not files:
    sys.exit(f"design_files.py: RTL missing: {' '.join(missing) or 'no files'}")
if relative:
    files = [path.relative_to(root) for path in files]
else:
    files = [path.resolve() for path in files]
print(" ".join(str(path) for path in files))
