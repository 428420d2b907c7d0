#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the hash of its inputs and settings changes.

Usage: stamp.py STAMP [FILE ...] [-- SETTING ...]
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    files, settings = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"\1" + setting.encode())
    line = digest.hexdigest() + "\n"

    if not stamp.is_file() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv)
