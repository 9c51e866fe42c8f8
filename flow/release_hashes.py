#!/usr/bin/env python3
"""Compare built databases with the hashes of a release's signed-off ones.

Each line of a list is 'SHA256  PATH'. A GDS carries the time at which it was written in its
library and structure headers, so a GDS is hashed with those times set to zero.
"""
import hashlib
import sys

TIMED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_hash(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], 'big')
        if length < 4:
            raise ValueError(f'{path}: record of length {length} at byte {position}')
        if data[position + 2] in TIMED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    if position != len(data):
        raise ValueError(f'{path}: last record runs past the end')
    return hashlib.sha256(data).hexdigest()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main(lists):
    failed = 0
    for name in lists:
        lines = [line.split() for line in open(name) if line.strip()]
        if not lines:
            print(f'{name}: no hashes')
            failed += 1
        for expected, path in lines:
            try:
                found = gds_hash(path) if path.endswith('.gds') else file_hash(path)
            except (OSError, ValueError) as error:
                print(f'{path}: {error}')
                failed += 1
                continue
            verdict = 'same' if found == expected else 'DIFFERS'
            failed += found != expected
            print(f'{path}: {verdict}')
    print('RELEASE HASHES ' + ('PASS' if not failed else f'FAIL ({failed})'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
