#!/usr/bin/env python3
"""Copy the cache sources into a folder with one line of one file changed, and print the case that must fail.

Fails when the mutant is not listed or its line is not found exactly once."""
import pathlib
import shutil
import sys

name, folder = sys.argv[1], pathlib.Path(sys.argv[2])
for row in open("tb/unit/cache/mutants.txt"):
    if row.startswith("#") or not row.strip():
        continue
    fields = row.split(None, 3)
    if fields[0] != name:
        continue
    source, case = pathlib.Path("rtl/cache") / fields[1], fields[2]
    before, after = (part.strip() for part in fields[3].split(" | "))
    folder.mkdir(parents=True, exist_ok=True)
    for path in pathlib.Path("rtl/cache").glob("*.sv"):
        shutil.copy(path, folder / path.name)
    text = source.read_text()
    if text.count(before) != 1:
        sys.exit(f"FAIL {name}: '{before}' found {text.count(before)} times in {source}")
    (folder / source.name).write_text(text.replace(before, after))
    print(case)
    sys.exit(0)
sys.exit(f"FAIL {name}: not in tb/unit/cache/mutants.txt")
