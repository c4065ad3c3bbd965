#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

COMMAND = re.compile(r'^\s*(source|set)\s+(?:-echo\s+)?(.+?)\s*$', re.MULTILINE)
ENV = re.compile(r'\$(?:::)?env\((\w+)\)')
VARIABLE = re.compile(r'\$(?:::)?(\w+)')


def resolve(word, script, variables):
    word = word.strip('"{}')
    word = word.replace('[file dirname [info script]]', os.path.dirname(script))
    word = ENV.sub(lambda match: os.environ.get(match.group(1), match.group(0)), word)
    word = VARIABLE.sub(lambda match: variables.get(match.group(1), match.group(0)), word)
    if '$' in word or '[' in word:
        return None
    return word


# Follows 'source' through plain variables and env(), so that an edit of a
# sourced file reruns the stage. Paths built any other way are reported.
def sourced(script, seen, variables):
    if script in seen:
        return
    seen.append(script)
    if not script.endswith('.tcl') and not script.endswith('.sdc'):
        return
    with open(script, errors='replace') as handle:
        text = handle.read()
    for command, word in COMMAND.findall(text):
        if command == 'set':
            name, _, value = word.partition(' ')
            resolved = resolve(value.strip(), script, variables)
            if resolved is not None:
                variables[name] = resolved
            continue
        path = resolve(word, script, variables)
        if path is None:
            print(f'stage: {script}: cannot follow "source {word}", only its text is hashed', file=sys.stderr)
            continue
        path = os.path.normpath(path)
        if os.path.isfile(path):
            sourced(path, seen, variables)
        else:
            sys.exit(f'stage: {script} sources {path}, which does not exist')


def digest(paths, variables):
    total = hashlib.sha256()
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f'stage: input {path} does not exist')
        part = hashlib.sha256()
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                part.update(block)
        total.update(f'{path} {part.hexdigest()}\n'.encode())
    for name in variables:
        total.update(f'{name}={os.environ.get(name, "")}\n'.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('name')
    parser.add_argument('--script', action='append', default=[])
    parser.add_argument('--input', action='append', default=[])
    parser.add_argument('--env', action='append', default=[])
    parser.add_argument('--output', action='append', required=True)
    parser.add_argument('--build', required=True)
    if '--' not in sys.argv:
        sys.exit('stage: give the command after --')
    split = sys.argv.index('--')
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    files = []
    for script in arguments.script:
        sourced(os.path.normpath(script), files, {})
    files += [os.path.normpath(path) for path in arguments.input if os.path.normpath(path) not in files]
    key = digest(files, sorted(arguments.env) + ['COMMAND=' + ' '.join(command)])

    stamp = os.path.join(arguments.build, f'{arguments.name}.hash')
    if all(os.path.isfile(path) for path in arguments.output) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().split('\n')[0] == key:
                print(f'stage {arguments.name}: up to date')
                return

    for path in arguments.output + [stamp]:
        if os.path.isfile(path):
            os.remove(path)
    logs = os.path.join(arguments.build, 'logs')
    os.makedirs(logs, exist_ok=True)
    log = os.path.join(logs, f'{arguments.name}.log')
    print(f'stage {arguments.name}: running, log in {log}')
    start = time.time()
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors='replace')
        for line in process.stdout:
            handle.write(line)
            sys.stdout.write(line)
        status = process.wait()
    seconds = time.time() - start
    with open(os.path.join(logs, 'times.txt'), 'a') as handle:
        handle.write(f'{arguments.name} {seconds:.0f} s exit {status}\n')
    if status != 0:
        sys.exit(f'stage {arguments.name}: failed with exit {status} after {seconds:.0f} s')
    missing = [path for path in arguments.output if not os.path.isfile(path)]
    if missing:
        sys.exit(f'stage {arguments.name}: finished without writing {" ".join(missing)}')
    with open(stamp, 'w') as handle:
        handle.write(key + '\n' + '\n'.join(files) + '\n')
    print(f'stage {arguments.name}: done in {seconds:.0f} s')


if __name__ == '__main__':
    main()
