"""Compare two GDS files record by record, leaving out the dates of the library and of each cell.

    gds_same.py A.gds B.gds
"""
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        kind = data[offset + 2]
        yield kind, (b"" if kind in DATED else data[offset + 2:offset + length])
        offset += length


count = 0
for count, (first, second) in enumerate(zip(records(sys.argv[1]), records(sys.argv[2])), 1):
    if first != second:
        print(f"gds_same: FAIL record {count} differs")
        sys.exit(1)
if sum(1 for _ in records(sys.argv[1])) != sum(1 for _ in records(sys.argv[2])):
    print("gds_same: FAIL the files have different record counts")
    sys.exit(1)
print(f"gds_same: PASS {count} records equal but for the dates")
