#!/usr/bin/env python3
"""Point a copied design description at the patched sources beside it."""
import argparse
import json
import os
import sys

COPIED = ("rtl/", "model/", "tb/", "tests/")


def moved(path, prefix):
    return f"{prefix}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the copied design.json, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.prefix) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.prefix)

    root = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(root)
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]]
               if not os.path.isfile(os.path.join(root, path))]
    if missing:
        sys.exit("eco_design: missing " + " ".join(missing))
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} design files under {args.prefix}")


if __name__ == "__main__":
    main()
