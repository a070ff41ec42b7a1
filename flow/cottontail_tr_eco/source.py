#!/usr/bin/env python3
"""Point the copied design description at the patched sources."""

import argparse
import json
import os


def moved(path, source):
    """Give a project path inside the patched copy, where the copy holds it."""
    candidate = os.path.join(source, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="copied design.json, rewritten in place")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Move the RTL, the bench and the model into the copy
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["inc"] = [moved(path, args.source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source) for path in bench["inc"]]
    bench["data"] = [moved(path, args.source) for path in bench["data"]]
    design["model"] = moved(design["model"], args.source)
    design["flow"]["config"] = "flow/cottontail_tr_eco.mk"

    with open(args.design, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"{args.design}: {len(design['files'])} RTL files and {len(bench['files'])} bench files in {args.source}")


if __name__ == "__main__":
    main()
