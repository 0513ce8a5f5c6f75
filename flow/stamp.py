#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs."""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"

    # Rewrite only on a change, so make sees a new date only then
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
