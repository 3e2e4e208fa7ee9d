#!/usr/bin/env python3
"""Runs the testbench on copies of the RTL, each with one mutant of mutants.txt applied.

usage: run_mutants.py [--source ROOT] [--work DIR] [--list FILE] [--jobs N] [--cores N] [NAME ...]
"""

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parents[1]
BASELINE = 'baseline'

# Sign-off needs the design, the bench and the limits, and nothing of the layout.
CONFIG = '''include = "signoff/posadas_clb.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
'''


def read_mutants(path):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        key, _, text = line.strip().partition(' ')
        if key == 'mutant':
            mutants.append({'name': text, 'about': '', 'edits': []})
        elif key == 'about':
            mutants[-1]['about'] = text
        elif key == 'file':
            mutants[-1]['file'] = text
        elif key == 'old':
            mutants[-1]['edits'].append([mutants[-1]['file'], text, None])
        elif key == 'new':
            mutants[-1]['edits'][-1][2] = text
        else:
            sys.exit(f'{path}:{number}: unknown key {key}')
    return mutants


def prepare(source, folder, edits):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ['rtl', 'tb', 'models', 'doc', 'constraints']:
        shutil.copytree(source / name, folder / name)
    shutil.copy(source / 'design.json', folder)
    (folder / 'signoff').mkdir()
    shutil.copy(source / 'signoff' / 'posadas_clb.limits.toml', folder / 'signoff')
    (folder / 'signoff' / 'mutant.toml').write_text(CONFIG)
    for file, old, new in edits:
        path = folder / file
        text = path.read_text()
        if text.count(old) != 1:
            raise ValueError(f'{file}: the old text appears {text.count(old)} times: {old}')
        path.write_text(text.replace(old, new))


def run(source, work, name, edits, cores):
    folder = work / name
    prepare(source, folder, edits)
    command = ['signoff', 'run', 'signoff/mutant.toml', '--only', 'design,bench']
    if cores:
        command += ['-j', str(cores)]
    with open(folder / 'signoff.log', 'w') as log:
        subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    report = folder / 'build' / 'signoff' / 'mutant' / 'report.json'
    if not report.exists():
        return 'no report', []
    checks = json.loads(report.read_text())['checks']
    if checks.get('design', {}).get('status') != 'pass':
        return 'design check failed', []
    bench = checks.get('bench', {})
    failed = [item['name'] for item in bench.get('items', []) if item['status'] != 'pass']
    return bench.get('status', 'not run'), failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--source', type=pathlib.Path, default=PROJECT,
                        help='folder with design.json and the folders it names (default: the project)')
    parser.add_argument('--work', type=pathlib.Path, default=PROJECT / 'build' / 'eco_mutants')
    parser.add_argument('--list', type=pathlib.Path, default=HERE / 'mutants.txt')
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--cores', type=int, help='cores for each sign-off run (default: its own)')
    parser.add_argument('names', nargs='*', help='mutants to run (default: all)')
    args = parser.parse_args()

    mutants = read_mutants(args.list)
    unknown = set(args.names) - {m['name'] for m in mutants}
    if unknown:
        sys.exit(f'unknown mutants: {" ".join(sorted(unknown))}')
    if args.names:
        mutants = [m for m in mutants if m['name'] in args.names]
    jobs = [(BASELINE, [])] + [(m['name'], m['edits']) for m in mutants]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, args.source.resolve(), args.work.resolve(), name, edits, args.cores): name
                   for name, edits in jobs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except ValueError as error:
                results[name] = (str(error), [])
            status, failed = results[name]
            print(f'{name}: bench {status}', ', '.join(failed[:4]), flush=True)

    # A mutant counts only once the unchanged copy passes.
    print()
    baseline, failed = results[BASELINE]
    faults = 0
    if baseline != 'pass':
        print(f'FAIL baseline: bench {baseline} {" ".join(failed)}')
        faults += 1
    for mutant in mutants:
        status, failed = results[mutant['name']]
        if status == 'fail':
            verdict = 'caught'
        elif status == 'pass':
            verdict = 'SURVIVED'
            faults += 1
        else:
            verdict = f'ERROR ({status})'
            faults += 1
        runs = ' '.join(name.replace('run/', '') for name in failed)
        print(f'{mutant["name"]:15} {verdict:9} {mutant["about"]}  [{runs}]')
    caught = sum(1 for m in mutants if results[m['name']][0] == 'fail')
    print(f'\n{caught} of {len(mutants)} mutants caught, baseline {baseline}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
