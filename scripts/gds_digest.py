"""SHA-256 of a GDS file with the modification and access times of the library and of every structure set to
zero, so that two writes of the same layout give the same digest. Prints lines in sha256sum's format."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    data = bytearray(open(path, 'rb').read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f'{path}: truncated record header at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f'{path}: bad record length {length} at byte {offset}')
        if kind in DATED:
            if length != 28:
                raise SystemExit(f'{path}: date record of {length} bytes at byte {offset}')
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise SystemExit(f'{path}: no ENDLIB record')
    return hashlib.sha256(bytes(data)).hexdigest()


for name in sys.argv[1:]:
    print(f'{digest(name)}  {name}')
