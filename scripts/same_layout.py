#!/usr/bin/env python3
"""Compare two layout files by their SHA-256 digests."""
import argparse
import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as layout:
        for block in iter(lambda: layout.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--label', required=True)
    parser.add_argument('base')
    parser.add_argument('revision')
    args = parser.parse_args()

    try:
        base = digest(args.base)
        revision = digest(args.revision)
    except OSError as error:
        print(f'FAIL {args.label}: {error}')
        return 1

    print(f'  {args.base} {base}')
    print(f'  {args.revision} {revision}')
    if base != revision:
        print(f'FAIL {args.label}: the SHA-256 digests differ')
        return 1
    print(f'PASS {args.label}: the same SHA-256 digest')
    return 0


if __name__ == '__main__':
    sys.exit(main())
