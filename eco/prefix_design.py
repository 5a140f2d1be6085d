#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Point a copy's design description at the copy's own files.")
    parser.add_argument("copy", type=Path, help="folder of the patched copy, relative to the repository")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    design = json.loads((arguments.copy / "design.json").read_text())
    prefix = arguments.copy.as_posix().rstrip("/") + "/"

    def moved(path):
        if not (arguments.copy / path).exists():
            raise SystemExit(f"{path} is not in {arguments.copy}")
        return prefix + path

    def moved_plusarg(word):
        key, equals, value = word.partition("=")
        if equals and (arguments.copy / value).exists():
            return f"{key}={prefix}{value}"
        return word

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    bench["plusargs"] = [" ".join(moved_plusarg(word) for word in run.split()) for run in bench["plusargs"]]
    design["model"] = moved(design["model"])

    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
