#!/usr/bin/env python3
import struct
import sys

DATED_RECORDS = {0x01, 0x05}


def main(source, target):
    data = bytearray(open(source, "rb").read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds dates: {source}: record header cut off at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds dates: {source}: record of length {length} at byte {position}")
        if record in DATED_RECORDS:
            if length != 28:
                sys.exit(f"gds dates: {source}: dated record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if record == 0x04:
            break
    if dated == 0:
        sys.exit(f"gds dates: {source}: no library or structure record")
    with open(target, "wb") as out:
        out.write(data)
    print(f"gds dates: {dated} records of {source} set to zero in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dates.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
