#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py: content stamp so make redoes a stage on changed inputs
# -----------------------------------------------------------------------------
import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in sorted(paths):
        total.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = sys.argv[1]
    text = digest(sys.argv[2:]) + "\n"

    # Rewrite only on a change, so the stamp's date moves with the content
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
