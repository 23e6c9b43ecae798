#!/usr/bin/env python3
"""Content stamp of one flow stage's inputs."""

import argparse
import hashlib
import os
import re
import shlex
import sys

import yaml


def read_dump(path, flow_home):
    settings = {}
    pattern = re.compile(r'^export (\w+)=(.*)$')
    with open(path) as dump:
        for line in dump:
            match = pattern.match(line.rstrip('\n'))
            if not match:
                continue
            name, value = match.groups()
            words = shlex.split(value) if value else ['']
            value = ' '.join(words).replace('${FLOW_HOME}', flow_home)
            settings[name] = value
    return settings


def own_names(config):
    names = set()
    for path in config:
        with open(path) as source:
            for line in source:
                match = re.match(r'^\s*(?:export\s+)?(\w+)\s*(?:\?|:)?=', line)
                if match:
                    names.add(match.group(1))
    return names


def stage_names(flow_home, stage):
    with open(os.path.join(flow_home, 'scripts', 'variables.yaml')) as source:
        known = yaml.safe_load(source)
    names = set()
    for name, entry in known.items():
        stages = entry.get('stages') if isinstance(entry, dict) else None
        # ORFS keeps a setting without stages in every stage
        if not stages or stage in stages or 'All stages' in stages:
            names.add(name)
    return names, set(known)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--dump', required=True, help='vars.sh written by ORFS')
    parser.add_argument('--stage', required=True, help='ORFS stage name')
    parser.add_argument('--config', nargs='+', required=True, help="the level's settings files")
    parser.add_argument('--own', action='store_true',
                        help="count the level's own settings too (every stage after synthesis)")
    parser.add_argument('--stamp', required=True)
    parser.add_argument('files', nargs='*', help='further inputs')
    args = parser.parse_args()

    # The inputs are the settings ORFS reads in the stage, every file they
    # name, the level's own settings after synthesis, and the files given
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    settings = read_dump(args.dump, flow_home)
    in_stage, known = stage_names(flow_home, args.stage)
    own = own_names(args.config)
    if not args.own:
        own = set()
    chosen = sorted(name for name in settings
                    if name in in_stage or (name in own and name not in known))

    digest = hashlib.sha256()
    named_files = []
    for name in chosen:
        digest.update(f'{name}={settings[name]}\n'.encode())
        for word in settings[name].split():
            if os.path.isfile(word):
                named_files.append(word)
    for path in sorted(set(named_files)) + list(args.files):
        if not os.path.isfile(path):
            sys.exit(f'stage_stamp: missing input {path}')
        with open(path, 'rb') as source:
            digest.update(hashlib.sha256(source.read()).hexdigest().encode())
        digest.update(f' {os.path.basename(path)}\n'.encode())

    stamp = digest.hexdigest() + '\n'
    old = open(args.stamp).read() if os.path.exists(args.stamp) else ''
    if stamp != old:
        with open(args.stamp, 'w') as out:
            out.write(stamp)
        print(f'{args.stamp}: inputs changed')


if __name__ == '__main__':
    main()
