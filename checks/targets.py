#!/usr/bin/env python3
import os
import sys
import tomllib

PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff/targets.toml")


def load():
    with open(PATH, "rb") as handle:
        return tomllib.load(handle)


def value(key):
    node = load()
    for part in key.split("."):
        if not isinstance(node, dict) or part not in node:
            raise KeyError(f"{key} is not in {PATH}")
        node = node[part]
    if not isinstance(node, (int, float)):
        raise KeyError(f"{key} in {PATH} is not a number")
    return float(node)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: checks/targets.py SECTION.KEY")
    try:
        print(value(sys.argv[1]))
    except (KeyError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"targets.py: {error}")
