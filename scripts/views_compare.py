#!/usr/bin/env python3
# ============================================================================
# views_compare.py : two builds' hand-off views of one revision
# ============================================================================

import argparse
import hashlib
import os
import struct
import sys
import time

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
XY = 0x1003


# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Views written before the GDS and SPEF lost their stamps (release 1.1 and
# earlier) hold the time of writing in the twelve date fields of every
# BGNLIB and BGNSTR record and in the SPEF's *DATE line. The digests below
# leave exactly those out.
def gds_digest(path):
    digest = hashlib.sha256()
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
        digest.update(record)
        position += length
        if kind == ENDLIB:
            if any(data[position:]):
                raise ValueError(f"{path}: data after ENDLIB")
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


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
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Bad copy
# ----------------------------------------------------------------------------

# The GDS gets one XY coordinate one unit larger and the SS SPEF one
# capacitance doubled, which both comparisons must find. The TT SPEF gets
# the time of writing in its *DATE line, which only the whole-file
# comparison must find.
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
                if kind == XY:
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
        elif name == stem + "_tt.spef":
            stamp = time.strftime("%H:%M:%S %A %B %d, %Y").encode()
            with open(source, "rb") as handle, open(target, "wb") as out:
                for line in handle:
                    if line.startswith(b"*DATE "):
                        line = b'*DATE "' + stamp + b'"\n'
                    out.write(line)
        else:
            os.symlink(source, target)
    print(f"wrote {bad_dir}: one GDS coordinate and one SS capacitance changed, the TT SPEF dated")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(old_dir, new_dir, stem, stamps):
    sum_path = os.path.join(new_dir, stem + ".sha256")
    if not os.path.exists(sum_path):
        print(f"FAIL  no sum file {sum_path}")
        return 1
    with open(sum_path) as handle:
        names = [line.split()[1] for line in handle if line.strip()]
    if not names:
        print(f"FAIL  {sum_path} lists no view")
        return 1

    failed = 0
    for name in names:
        old, new = os.path.join(old_dir, name), os.path.join(new_dir, name)
        if not os.path.exists(old) or not os.path.exists(new):
            print(f"FAIL  {name}: missing in {old_dir if not os.path.exists(old) else new_dir}")
            failed += 1
            continue
        old_sum, new_sum = file_digest(old), file_digest(new)
        if old_sum == new_sum:
            print(f"PASS  {name}: equal byte for byte, SHA-256 {new_sum}")
            continue
        if stamps == "compared":
            print(f"FAIL  {name}: SHA-256 differs, {old_sum[:16]} in {old_dir} and {new_sum[:16]} in {new_dir}")
            failed += 1
            continue

        if name.endswith(".gds"):
            digest, how = gds_digest, "equal with the BGNLIB and BGNSTR dates zeroed"
        elif name.endswith(".spef"):
            digest, how = spef_digest, "equal without the *DATE line"
        else:
            print(f"FAIL  {name}: differs, and it has no stamps")
            failed += 1
            continue
        try:
            same = digest(old) == digest(new)
        except ValueError as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        if same:
            print(f"PASS  {name}: {how}")
        else:
            print(f"FAIL  {name}: differs beyond its stamps")
            failed += 1

    equal = "equal byte for byte" if stamps == "compared" else "equal, stamps aside"
    print(f"{len(names) - failed} of {len(names)} views {equal}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamps", choices=("compared", "aside"), default="compared",
                        help="aside: GDS dates and the SPEF *DATE line left out, for stamped views")
    parser.add_argument("--bad-copy", metavar="BAD_DIR",
                        help="write a changed copy of NEW_DIR's views into BAD_DIR instead")
    parser.add_argument("old_dir", nargs="?", metavar="OLD_DIR")
    parser.add_argument("new_dir", metavar="NEW_DIR")
    parser.add_argument("stem", metavar="STEM", help="name stem of the views, such as sneffels_odp_c0")
    arguments = parser.parse_args()

    if arguments.bad_copy:
        if arguments.old_dir:
            parser.error("--bad-copy takes NEW_DIR and STEM only")
        bad_copy(arguments.bad_copy, arguments.new_dir, arguments.stem)
        return 0
    if not arguments.old_dir:
        parser.error("give OLD_DIR, NEW_DIR and STEM")
    return compare(arguments.old_dir, arguments.new_dir, arguments.stem, arguments.stamps)


if __name__ == "__main__":
    sys.exit(main())
