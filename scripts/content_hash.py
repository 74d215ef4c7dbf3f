#!/usr/bin/env python3
# ============================================================================
# content_hash.py : stage input digest, rewritten on change only
# ============================================================================
"""Write the SHA-256 of each input file and each setting to OUT.

OUT keeps its date while nothing changes, so make reruns a stage that
depends on it only when the content of an input or a setting changes.

    content_hash.py OUT FILE.. [-- NAME=VALUE..]
"""

import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(words):
    if not words:
        sys.exit("usage: content_hash.py OUT FILE.. [-- NAME=VALUE..]")
    out, rest = pathlib.Path(words[0]), words[1:]
    files, settings = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_hash.py: missing input {name}")
        lines.append(f"{digest(path)}  {name}")
    for setting in settings:
        if "=" not in setting:
            sys.exit(f"content_hash.py: setting without a value: {setting}")
        lines.append(f"setting  {' '.join(setting.split())}")
    text = "\n".join(lines) + "\n"

    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
