#!/usr/bin/env python3
"""Compare two builds' hand-off views of one revision, stamps aside.

    python3 scripts/views_compare.py OLD_DIR NEW_DIR STEM
    python3 scripts/views_compare.py --bad-copy BAD_DIR NEW_DIR STEM

STEM is the views' name stem, such as sneffels_odp_a0. Each view named in
NEW_DIR/STEM.sha256 is compared with the file of the same name in OLD_DIR.
The GDS carries the time it was written in its library and structure
headers (the BGNLIB and BGNSTR records), and the SPEF in its *DATE line, so
those files' sums differ between any two builds. The script compares the
GDS record by record with the twelve date fields of those records set to
zero, and the SPEF line by line without its *DATE line; every other view
byte for byte. It prints one line a view and exits with status 1 if any view
differs beyond its stamps, or is missing, or cannot be parsed.

With --bad-copy, it writes into BAD_DIR a copy of NEW_DIR's views in which
the first XY coordinate of the GDS is one unit larger and the first
capacitance of the SS SPEF is changed, the other views linked, for the
comparison to be seen failing on both.
"""

import hashlib
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    """SHA-256 of the GDS stream with the dates of BGNLIB and BGNSTR zeroed,
    and the number of records whose dates were zeroed."""
    digest = hashlib.sha256()
    stamped = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            stamped += 1
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB: what follows is padding
            if any(data[position:]):
                raise ValueError(f"{path}: data after ENDLIB")
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), stamped


def spef_digest(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE "):
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        raise ValueError(f"{path}: {dates} *DATE lines, not 1")
    return digest.hexdigest(), dates


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest(), 0


def bad_copy(bad_dir, new_dir, stem):
    os.makedirs(bad_dir, exist_ok=True)
    with open(os.path.join(new_dir, stem + ".sha256")) as handle:
        names = [line.split()[1] for line in handle if line.strip()]
    for name in names + [stem + ".sha256"]:
        target = os.path.join(bad_dir, name)
        if os.path.lexists(target):
            os.remove(target)
        source = os.path.abspath(os.path.join(new_dir, name))
        if name == stem + ".gds":
            with open(source, "rb") as handle:
                data = bytearray(handle.read())
            position = 0
            while True:
                length, kind = struct.unpack(">HH", data[position:position + 4])
                if kind == 0x1003:  # XY
                    value = struct.unpack(">i", data[position + 4:position + 8])[0]
                    data[position + 4:position + 8] = struct.pack(">i", value + 1)
                    break
                position += length
            with open(target, "wb") as handle:
                handle.write(data)
        elif name == stem + "_ss.spef":
            with open(source, "rb") as handle, open(target, "wb") as out:
                in_cap, changed = False, False
                for line in handle:
                    if line.startswith(b"*CAP"):
                        in_cap = True
                    elif in_cap and not changed and line.strip():
                        fields = line.split()
                        fields[-1] = b"%g" % (float(fields[-1]) * 2)
                        line, changed = b" ".join(fields) + b"\n", True
                    out.write(line)
        else:
            os.symlink(source, target)
    print(f"wrote {bad_dir}: one GDS coordinate and one SS capacitance changed")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--bad-copy":
        return bad_copy(*sys.argv[2:])
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    old_dir, new_dir, stem = sys.argv[1:]
    sum_path = os.path.join(new_dir, stem + ".sha256")
    if not os.path.exists(sum_path):
        sys.exit(f"FAIL  no sum file {sum_path}")
    with open(sum_path) as handle:
        names = [line.split()[1] for line in handle if line.strip()]
    if not names:
        sys.exit(f"FAIL  {sum_path} lists no view")
    failed = 0
    for name in names:
        old, new = os.path.join(old_dir, name), os.path.join(new_dir, name)
        if not os.path.exists(old) or not os.path.exists(new):
            print(f"FAIL  {name}: missing in {old_dir if not os.path.exists(old) else new_dir}")
            failed += 1
            continue
        if name.endswith(".gds"):
            compare, how = gds_digest, "equal with the BGNLIB and BGNSTR dates zeroed"
        elif name.endswith(".spef"):
            compare, how = spef_digest, "equal without the *DATE line"
        else:
            compare, how = file_digest, "equal byte for byte"
        try:
            (old_digest, _), (new_digest, stamps) = compare(old), compare(new)
        except ValueError as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        if old_digest == new_digest:
            whole_same = file_digest(old)[0] == file_digest(new)[0]
            note = "equal byte for byte" if whole_same else f"{how} ({stamps} stamped records)"
            print(f"PASS  {name}: {note}")
        else:
            print(f"FAIL  {name}: differs beyond its stamps")
            failed += 1
    print(f"{len(names) - failed} of {len(names)} views equal, stamps aside")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
