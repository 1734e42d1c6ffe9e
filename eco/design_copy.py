#!/usr/bin/env python3
# ======================================================================
# design_copy.py: design files of the patched source copy
# ======================================================================
import argparse
import json
import os


def in_copy(value, folder):
    if isinstance(value, str) and value.split("/", 1)[0] in ("rtl", "tb"):
        return f"{folder}/{value}"
    if isinstance(value, list):
        return [in_copy(item, folder) for item in value]
    if isinstance(value, dict):
        return {key: in_copy(item, folder) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("designs", nargs="+")
    args = parser.parse_args()

    for path in args.designs:
        with open(path) as source:
            design = json.load(source)
        out = os.path.join(args.copy, os.path.basename(path))
        with open(out, "w") as sink:
            json.dump(in_copy(design, args.copy), sink, indent=2)
            sink.write("\n")
        print(f"design_copy.py: {out}")


if __name__ == "__main__":
    main()
