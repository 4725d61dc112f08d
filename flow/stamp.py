#!/usr/bin/env python3
"""Rewrite a stamp file only when the hash of the named inputs changes."""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- WORD ...]")
    stamp = Path(sys.argv[1])
    arguments = sys.argv[2:]
    words = []
    if "--" in arguments:
        split = arguments.index("--")
        arguments, words = arguments[:split], arguments[split + 1:]

    digest = hashlib.sha256()
    for name in arguments:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in words:
        digest.update(b"word\0" + word.encode())
    text = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp.name} changed")


if __name__ == "__main__":
    main()
