#!/usr/bin/env python3
# =============================================================================
# eco_design.py
# Design descriptions of the patched source copy
# =============================================================================

import argparse
import json
import pathlib

SOURCE_FOLDERS = ("rtl/", "tb/", "tests/", "doc/", "model/")


def moved(path, prefix):
    if isinstance(path, str) and path.startswith(SOURCE_FOLDERS):
        return f"{prefix}/{path}"
    if isinstance(path, str) and path.startswith("+"):
        return " ".join(moved_plusarg(word, prefix) for word in path.split(" "))
    return path


# A bench plusarg that names a folder of the sources, such as +cases=tests/cases
def moved_plusarg(word, prefix):
    name, equals, value = word.partition("=")
    if equals and value.startswith(SOURCE_FOLDERS):
        return f"{name}={prefix}/{value}"
    return word


def rewrite(value, prefix):
    if isinstance(value, dict):
        return {key: rewrite(item, prefix) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, prefix) for item in value]
    return moved(value, prefix)


def main():
    parser = argparse.ArgumentParser(description="point design descriptions at a patched source copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("designs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    for design in arguments.designs:
        description = json.loads(design.read_text())
        design.write_text(json.dumps(rewrite(description, arguments.prefix), indent=2) + "\n")


if __name__ == "__main__":
    main()
