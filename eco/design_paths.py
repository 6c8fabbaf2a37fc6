"""Point the patched copy's design.json at the copied sources.

python3 eco/design_paths.py SRC_DIR rewrites SRC_DIR/design.json in place: every source, bench file,
bench data folder and the model are taken from SRC_DIR, and the specification stays the project's.
It stops with an error where a named file is missing from the copy.
"""
import json
import os
import sys


def moved(src_dir, path):
    target = os.path.join(src_dir, path)
    if not os.path.exists(target):
        sys.exit(f"design_paths: {path} is not in the patched copy {src_dir}")
    return target


def main():
    src_dir = sys.argv[1]
    design_file = os.path.join(src_dir, "design.json")
    with open(design_file) as handle:
        design = json.load(handle)
    design["files"] = [moved(src_dir, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(src_dir, path) for path in bench["files"]]
    bench["data"] = [moved(src_dir, path) for path in bench["data"]]
    design["model"] = moved(src_dir, design["model"])
    with open(design_file + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(design_file + ".new", design_file)
    print(f"design_paths: {design_file} names {len(design['files'])} sources and {len(bench['files'])} bench files")


if __name__ == "__main__":
    main()
