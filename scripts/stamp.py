#!/usr/bin/env python3
import hashlib
import pathlib
import sys

USAGE = "usage: stamp.py STAMP [FILE ...] [-- SETTING ...]"


def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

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

    # The stamp keeps its date while the hash stands, so make redoes nothing downstream.
    if not stamp.is_file() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv)
