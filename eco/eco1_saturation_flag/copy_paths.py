#!/usr/bin/env python3
# ============================================================================
# copy_paths.py
# Points a patched source copy at its own files
# ============================================================================
"""The file list, the design description and the testbench of the released
sources name paths from the repository root. In a copy under build/ they are
rewritten to name the copy's own files."""

import json
import os
import re
import sys

FOLDERS = ("rtl/", "tb/", "model/", "tests/")


def moved(path, copy):
    return copy + "/" + path if path.startswith(FOLDERS) else path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: copy_paths.py COPY_FOLDER (relative to the repository root)")
    copy = sys.argv[1].rstrip("/")
    if os.path.isabs(copy) or not os.path.isfile(os.path.join(copy, "design.json")):
        sys.exit("copy_paths: %s is not a copy with a design.json, relative to the root" % copy)

    # File list
    list_path = os.path.join(copy, "rtl", "files.f")
    with open(list_path) as handle:
        lines = [moved(line.strip(), copy) if line.strip() else "" for line in handle]
    with open(list_path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")

    # Design description
    design_path = os.path.join(copy, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path, copy) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"], copy)
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Case folders that the testbench opens
    for bench in design["bench"]["files"]:
        with open(bench) as handle:
            text = handle.read()
        text, count = re.subn(r'"tests/cases/', '"%s/tests/cases/' % copy, text)
        if count == 0:
            sys.exit("copy_paths: %s names no case folder" % bench)
        with open(bench, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
