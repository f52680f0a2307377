"""Hash of a GDS file with its time stamps cleared."""

import argparse
import hashlib
import struct
import sys

# Records that carry the time of writing: BGNLIB and BGNSTR
TIMED_RECORDS = (0x0102, 0x0502)


def content_hash(path):
    digest = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_hash: FAIL, {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_hash: FAIL, {path} has a record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in TIMED_RECORDS:
            record = record[:4] + bytes(length - 4)
            stamps += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    if not stamps:
        sys.exit(f"gds_hash: FAIL, {path} has no library or structure record")
    return digest.hexdigest(), stamps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--expect", help="the hash that the file must give")
    args = parser.parse_args()
    value, stamps = content_hash(args.gds)
    print(f"gds_hash: {args.gds} {value} ({stamps} time stamps cleared)")
    if args.expect and value != args.expect:
        sys.exit(f"gds_hash: FAIL, expected {args.expect}")


if __name__ == "__main__":
    main()
