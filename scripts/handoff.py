#!/usr/bin/env python3
"""Gathers the hand-off views of one level into a folder with a manifest: each view is checked to be
there, not empty and of its kind (the cell named where the format names it), copied, and listed with
its size, sha256, source file and the commit of the checkout that gathered it. Any view that is
missing or not of its kind fails the whole set, and nothing is listed as handed off."""

import argparse
import gzip
import hashlib
import os
import shutil
import subprocess
import sys


def first_bytes(path, count):
    with open(path, 'rb') as handle:
        return handle.read(count)


def check_gds(path, cell):
    # a GDSII stream opens with a HEADER record: length 6, type 0x00, data type 0x02
    if first_bytes(path, 4) != b'\x00\x06\x00\x02':
        return 'is not a GDSII stream'
    # the structure names are searched in overlapping blocks, since a layout runs to hundreds of megabytes
    wanted = cell.encode()
    tail = b''
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 24), b''):
            if wanted in tail + block:
                return None
            tail = block[-len(wanted):]
    return f'holds no structure named {cell}'


def check_text(needles):
    """every needle somewhere in the file, read in overlapping blocks"""
    def check(path, cell):
        wanted = {needle.format(cell=cell) for needle in needles}
        overlap = max(len(needle) for needle in wanted)
        opener = gzip.open if path.endswith('.gz') else open
        tail = ''
        with opener(path, 'rt', errors='replace') as handle:
            for block in iter(lambda: handle.read(1 << 24), ''):
                window = tail + block
                wanted = {needle for needle in wanted if needle not in window}
                if not wanted:
                    return None
                tail = block[-overlap:]
        return 'has no ' + ', '.join(f'"{needle}"' for needle in sorted(wanted))
    return check


KINDS = {
    'gds': check_gds,
    'lef': check_text(['MACRO {cell}', 'PIN ', 'OBS']),
    'lib': check_text(['cell ("{cell}")', 'pin("clk")', 'timing_type']),
    'netlist': check_text(['module {cell}']),
    'spef': check_text(['*SPEF', '*DESIGN "{cell}"', '*D_NET']),
    'sdc': check_text(['create_clock']),
    'png': lambda path, cell: None if first_bytes(path, 8) == b'\x89PNG\r\n\x1a\n' else 'is not a PNG picture',
    'text': lambda path, cell: None,
}


def commit():
    try:
        head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f'handoff: cannot read the commit: {error}')
    return head + (' with uncommitted changes' if dirty else '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cell', required=True, help='the level: bvh_lane or bvh_builder')
    parser.add_argument('--out', required=True, help='folder to gather the views in')
    parser.add_argument('view', nargs='+', help='KIND:NAME:PATH, with KIND one of ' + ', '.join(KINDS))
    args = parser.parse_args()

    failures = []
    views = []
    for entry in args.view:
        parts = entry.split(':', 2)
        if len(parts) != 3 or parts[0] not in KINDS:
            failures.append(f'{entry}: not KIND:NAME:PATH with a known kind')
            continue
        kind, name, path = parts
        if not os.path.isfile(path):
            failures.append(f'{name}: {path} is missing')
            continue
        if os.path.getsize(path) == 0:
            failures.append(f'{name}: {path} is empty')
            continue
        problem = KINDS[kind](path, args.cell)
        if problem:
            failures.append(f'{name}: {path} {problem}')
            continue
        views.append((kind, name, path))

    for failure in failures:
        print(f'FAIL {args.cell} {failure}')
    if failures:
        print(f'handoff: {len(failures)} failures, no views of {args.cell} handed off')
        return 1

    target = os.path.join(args.out, args.cell)
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    lines = [f'# hand-off views of {args.cell}, gathered from the checkout at commit {commit()}',
             '# name, bytes, sha256, source']
    for kind, name, path in views:
        shutil.copyfile(path, os.path.join(target, name))
        digest = hashlib.sha256()
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
        lines.append(f'{name} {os.path.getsize(path)} {digest.hexdigest()} {path}')
        print(f'ok   {args.cell} {kind:<7} {name} from {path}')
    with open(os.path.join(target, 'MANIFEST.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'handoff: {len(views)} views of {args.cell} in {target}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
