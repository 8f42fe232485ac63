#!/usr/bin/env python3
"""Patched copy of the design, bench and model sources for an ECO"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile


def fail(text):
    print(f"eco sources: ERROR {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--out', required=True, help='folder of the copy, below the project root')
    parser.add_argument('sources', nargs='+', help='files to copy, design.json among them')
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.patch):
        fail(f"no patch {arguments.patch}")
    if 'design.json' not in arguments.sources:
        fail("design.json is not among the sources")
    with tempfile.TemporaryDirectory() as work:

        # copy and patch
        for source in arguments.sources:
            target = os.path.join(work, source)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--no-backup-if-mismatch', '-d', work,
                                 '-i', os.path.abspath(arguments.patch)], capture_output=True, text=True)
        for line in result.stdout.splitlines():
            print(f"eco sources: {line}")
        rejected = [os.path.join(root, name) for root, _, names in os.walk(work) for name in names
                    if name.endswith(('.rej', '.orig'))]
        if result.returncode != 0 or rejected:
            fail(f"{arguments.patch} does not apply: {result.stderr.strip() or 'rejected hunks'}")

        # let the copy's design name its own files
        prefix = arguments.out.rstrip('/') + '/'
        path = os.path.join(work, 'design.json')
        design = json.load(open(path))
        design['files'] = [prefix + name for name in design['files']]
        design['inc'] = [prefix + name for name in design.get('inc') or []]
        if design.get('model'):
            design['model'] = prefix + design['model']
        bench = design.get('bench') or {}
        for key in ('files', 'inc', 'data'):
            if bench.get(key):
                bench[key] = [prefix + name for name in bench[key]]
        for name in design['files'] + bench.get('files', []):
            if not os.path.isfile(os.path.join(work, name[len(prefix):])):
                fail(f"the patched design names {name}, which the copy lacks")
        with open(path, 'w') as handle:
            json.dump(design, handle, indent=2)
            handle.write('\n')

        # write only the files whose contents changed, so that later stages
        # that go by dates rerun only on new contents
        changed = 0
        kept = set()
        for root, _, names in os.walk(work):
            for name in names:
                relative = os.path.relpath(os.path.join(root, name), work)
                kept.add(relative)
                target = os.path.join(arguments.out, relative)
                if os.path.isfile(target) and filecmp.cmp(os.path.join(root, name), target, shallow=False):
                    continue
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copyfile(os.path.join(root, name), target)
                changed += 1
        removed = 0
        for root, _, names in os.walk(arguments.out):
            for name in names:
                relative = os.path.relpath(os.path.join(root, name), arguments.out)
                if relative not in kept:
                    os.remove(os.path.join(root, name))
                    removed += 1
    print(f"eco sources: {len(kept)} files in {arguments.out}, {changed} written, {removed} removed")


if __name__ == '__main__':
    main()
