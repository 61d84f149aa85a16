#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def pairs(items, option):
    found = []
    for item in items or []:
        if '=' not in item:
            sys.exit(f'manifest: {option} {item} is not PATTERN=VALUE')
        found.append(tuple(item.split('=', 1)))
    return found


def first_match(name, table):
    for pattern, value in table:
        if fnmatch.fnmatch(name, pattern):
            return value
    return None


def main():
    parser = argparse.ArgumentParser(
        description="List every hand-off file with its size, hash, source, commit and the sign-off run that judged it.")
    parser.add_argument('--dir', required=True, help='hand-off folder')
    parser.add_argument('--skip', action='append', default=[], help='folders below --dir that are not handed off')
    parser.add_argument('--source', action='append', help='PATTERN=FILE: the database or file a view came from')
    parser.add_argument('--run', action='append', default=[], help='sign-off run folder')
    parser.add_argument('--unjudged', action='append', default=[], help='files that sign-off does not judge')
    parser.add_argument('--estimate', action='append', help='PATTERN=REASON: figures that are estimates')
    parser.add_argument('--estimate-when', action='append',
                        help='PATTERN=LIST: estimates when the list, written by a check, is not empty')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    sources = pairs(options.source, '--source')
    estimates = pairs(options.estimate, '--estimate')
    conditional = pairs(options.estimate_when, '--estimate-when')
    commit = subprocess.run(['git', 'describe', '--always', '--dirty', '--abbrev=12'], capture_output=True,
                            text=True, check=True).stdout.strip()

    runs = []
    for folder in options.run:
        report = os.path.join(folder, 'report.json')
        if not os.path.exists(report):
            print(f'run {folder} has_no_report')
            continue
        with open(report) as handle:
            data = json.load(handle)
        runs.append((folder, data.get('verdict', 'unknown'), data.get('inputs', {})))
        print(f'run {folder} verdict {data.get("verdict", "unknown")}')

    hashes = {}

    def current(path):
        if path not in hashes:
            hashes[path] = sha256(path) if os.path.isfile(path) else None
        return hashes[path]

    rows = []
    missing = []
    output = os.path.abspath(options.out)
    for root, folders, files in os.walk(options.dir):
        folders[:] = sorted(folder for folder in folders
                            if os.path.relpath(os.path.join(root, folder), options.dir) not in options.skip)
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.abspath(path) == output:
                continue
            relative = os.path.relpath(path, options.dir)
            source = first_match(relative, sources)
            if source is None:
                missing.append(relative)
                continue
            digest = current(path)
            judged, verdict = 'not judged', ''
            # A run judged the file itself or a copy of it, or read the DEF written from the same database.
            stage_def = os.path.splitext(source)[0] + '.def' if source.endswith('.odb') else None
            unjudged = any(fnmatch.fnmatch(relative, pattern) for pattern in options.unjudged)
            for folder, run_verdict, inputs in runs if not unjudged else []:
                if digest in inputs.values() or (stage_def and current(stage_def)
                                                 and inputs.get(stage_def) == current(stage_def)):
                    judged, verdict = folder, run_verdict
                    break
            estimate = first_match(relative, estimates) or 'no'
            listing = first_match(relative, conditional)
            if listing is not None:
                if not os.path.exists(listing):
                    sys.exit(f'manifest: no list {listing} for {relative}')
                with open(listing) as handle:
                    listed = [line.strip() for line in handle if line.strip()]
                if listed:
                    estimate = f'{len(listed)} ports rest on the memories typical-only view'
            rows.append([relative, os.path.getsize(path), digest, source, commit, judged, verdict, estimate])

    if missing:
        for name in missing:
            print(f'no_source {name}')
        print('failed files_without_source')
        return 1
    with open(options.out, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['file', 'bytes', 'sha256', 'source', 'commit', 'judged_by', 'verdict', 'estimate'])
        writer.writerows(rows)
    print(f'files {len(rows)}')
    print(f'commit {commit}')
    print(f'manifest {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
