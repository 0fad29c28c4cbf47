#!/usr/bin/env python3
"""Write the design description of the patched sources, with every source and bench path in the copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the release")
    parser.add_argument("source", help="folder of the patched copy, from the project root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    def moved(path):
        copy = os.path.join(arguments.source, path)
        if not os.path.exists(copy):
            raise FileNotFoundError(f"{path} has no copy in {arguments.source}")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
