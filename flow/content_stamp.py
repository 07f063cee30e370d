"""Writes STAMP with a digest of the named files, touching it only when the digest changes.

Run as: python3 flow/content_stamp.py STAMP FILE...
"""

import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for name in sys.argv[2:]:
    digest.update(name.encode() + b"\0" + pathlib.Path(name).read_bytes() + b"\0")
text = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
