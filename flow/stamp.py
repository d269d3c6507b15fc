#!/usr/bin/env python3
"""Rewrites a stage's stamp only when the hash of its inputs' content or settings changes."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | NAME=VALUE] ...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for item in sys.argv[2:]:
        path = Path(item)
        if path.is_file():
            content = hashlib.sha256(path.read_bytes()).hexdigest()
        elif "=" in item:
            content = hashlib.sha256(item.encode()).hexdigest()
        else:
            sys.exit(f"stamp.py: {item} is neither a file nor a setting")
        lines.append(f"{content}  {item}")
        digest.update(f"{content} {item}\n".encode())
    text = "\n".join(lines + [f"{digest.hexdigest()}  all"]) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
