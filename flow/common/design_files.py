#!/usr/bin/env python3
"""Print one field of a design file as a make word list, paths made absolute."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path)
parser.add_argument("field", choices=["files", "inc", "defines"])
parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd())
arguments = parser.parse_args()

try:
    design = json.loads(arguments.design.read_text())
except (OSError, ValueError) as error:
    sys.exit(f"design_files: {arguments.design}: {error}")

root = arguments.root
values = design.get(arguments.field) or []
if arguments.field == "defines":
    words = [f"-D{name}" if value is None else f"-D{name}={value}"
             for name, value in (values.items() if isinstance(values, dict) else
                                 ((item, None) for item in values))]
else:
    words = [str((root / value).resolve()) for value in values]
    missing = [word for word in words if not pathlib.Path(word).exists()]
    if missing:
        sys.exit(f"design_files: missing {' '.join(missing)}")
print(" ".join(words))
