#!/usr/bin/env python3
"""Point a patched tree's design.json at the tree's own files."""
import argparse
import json
from pathlib import Path


def prefixed(tree, value):
    if isinstance(value, list):
        return [prefixed(tree, item) for item in value]
    return f"{tree}/{value}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="the patched copy, relative to the repository root")
    args = parser.parse_args()
    path = Path(args.tree) / "design.json"
    design = json.loads(path.read_text())

    # Move the sources, the bench and its data, the model and the spec into the tree
    for key in ("files", "inc", "model"):
        if key in design:
            design[key] = prefixed(args.tree, design[key])
    for key in ("files", "inc", "data"):
        if key in design.get("bench", {}):
            design["bench"][key] = prefixed(args.tree, design["bench"][key])
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"tree: {path} names {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {args.tree}")


if __name__ == "__main__":
    main()
