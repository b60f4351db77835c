#!/usr/bin/env python3
"""Design file of a patched copy"""
import glob
import json
import os
import sys


def moved(path, folder):
    new = os.path.join(folder, path)
    if not glob.glob(new):
        sys.exit(f"copy_design: {new} names nothing")
    return new


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: copy_design.py DESIGN.json FOLDER OUT.json")
    source, folder, out = sys.argv[1:]
    text = open(source).read()
    design = json.loads(text)

    # PATHS OF THE COPY
    bench = design["bench"]
    paths = design["files"] + bench["files"] + bench["inc"] + bench["data"] + [design["spec"], design["model"]]
    design["files"] = [moved(p, folder) for p in design["files"]]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(p, folder) for p in bench[key]]
    for key in ("spec", "model"):
        design[key] = moved(design[key], folder)

    # The file keeps its layout, so each path is replaced in the text and the result compared.
    for path in sorted(set(paths), key=len, reverse=True):
        text = text.replace(json.dumps(path), json.dumps(os.path.join(folder, path)))
    if json.loads(text) != design:
        sys.exit(f"copy_design: {source}: a path also stands where it must not change")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
