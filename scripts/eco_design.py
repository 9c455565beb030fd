#!/usr/bin/env python3
"""The design description of the patched copy, with every path under the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="folder of the copy, ending in /")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    prefix = args.prefix
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + path for path in bench.get(key, [])]
    # the bench runs from the project's root, so its vectors are named under the copy
    bench["plusargs"] = [f"{entry} +case_root={prefix}tests/cases" for entry in bench["plusargs"]]
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
