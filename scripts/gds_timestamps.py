"""Zero the modification and access dates of a GDS file in place.

Only the dates of BGNLIB and BGNSTR change, so two builds of the same layout
give the same bytes, as KLayout writes with gds2_write_timestamps off.
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def clear_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        cleared = 0
        ended = False
        while offset + 4 <= len(data):
            length, record = struct.unpack_from(">HB", data, offset)
            if length < 4 or offset + length > len(data):
                raise SystemExit(f"{path}: bad record of length {length} at byte {offset}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"{path}: date record of length {length} at byte {offset}")
                data[offset + 4:offset + 28] = bytes(24)
                cleared += 1
            offset += length
            if record == ENDLIB:
                ended = True
                break
        if not ended or cleared == 0 or data[:4] != b"\x00\x06\x00\x02":
            raise SystemExit(f"{path}: not a complete GDS stream")
        stream.seek(0)
        stream.write(data)
    print(f"{path}: dates of {cleared} records cleared")


for name in sys.argv[1:] or sys.exit("usage: gds_timestamps.py FILE..."):
    clear_dates(name)
