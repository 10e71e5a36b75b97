#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|\$[A-Za-z0-9_$]+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|.',
                   re.DOTALL)
PORT = re.compile(r'\b(input|output|inout)\s+(?:logic|wire|reg)?\s*((?:\[[^\]]*\]\s*)*)(\w+)')


def fail(message):
    sys.exit(f'lockstep: {message}')


def tokens(text):
    return TOKEN.findall(text)


def code_words(text):
    return [token for token in tokens(text) if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', token)]


def declarations(text):
    words = code_words(text)
    modules = [words[i + 1] for i, word in enumerate(words[:-1]) if word == 'module']
    packages = [words[i + 1] for i, word in enumerate(words[:-1]) if word == 'package']
    return modules, packages


def rename(text, names, suffix):
    return ''.join(token + suffix if token in names else token for token in tokens(text))


def ports(text, module):
    match = re.search(r'\bmodule\s+' + module + r'\b(.*?)\);', text, re.DOTALL)
    if not match:
        fail(f'no header of module {module}')
    header = ''.join(token for token in tokens(match.group(1)) if not token.startswith('/'))
    return [(direction, re.sub(r'\s+', '', width), name) for direction, width, name in PORT.findall(header)]


def load_design(path):
    design = json.loads(Path(path).read_text())
    for key in ('inc', 'defines'):
        if design.get(key) or design['bench'].get(key):
            fail(f'{path} sets "{key}", which the lock-step build does not carry over')
    return design


# SOURCES OF ONE DESIGN
def split_sources(design, path):
    packages = {}
    modules = {}
    for name in design['files']:
        text = Path(name).read_text()
        declared_modules, declared_packages = declarations(text)
        if declared_modules and declared_packages:
            fail(f'{name} holds both modules and packages')
        for package in declared_packages:
            packages[package] = name
        for module in declared_modules:
            if module in modules:
                fail(f'module {module} is declared twice in {path}')
            modules[module] = name
    return packages, modules


# PATCH ON LP'S SOURCES
# The patch names the project's paths (a/rtl/X.sv), is applied to staged copies and may touch only
# module files of LP's list.
def apply_patch(patch, files, stage):
    for name in files:
        target = stage / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(Path(name).read_text())
    touched = [re.sub(r'^b/', '', line.split()[1]) for line in Path(patch).read_text().splitlines()
               if line.startswith('+++ ')]
    if not touched:
        fail(f'{patch} changes no file')
    for name in touched:
        if name not in files:
            fail(f'{patch} changes {name}, which is not a module file of LP')
    command = ['patch', '-p1', '--batch', '--forward', '--fuzz=0', '-d', str(stage), '-i', str(Path(patch).resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f'{patch} does not apply:\n{result.stdout}{result.stderr}')
    return touched


def run_name(plusargs):
    words = plusargs.split()
    tests = [word[len('+test='):] for word in words if word.startswith('+test=')]
    if len(words) == 1 and tests:
        return tests[0]
    return ','.join(word.lstrip('+') for word in words)


def main():
    parser = argparse.ArgumentParser(description='Build renamed copies of LP and the base for the lock-step run.')
    parser.add_argument('--base', default='design.json')
    parser.add_argument('--lp', default='design_lp.json')
    parser.add_argument('--top', required=True, help='the comparison top')
    parser.add_argument('--out', required=True)
    parser.add_argument('--patch', help='a patch applied to LP before renaming')
    parser.add_argument('--lp-sources', help='also list LP\'s sources as they are, patched but not renamed')
    parser.add_argument('--extra-run', action='append', default=[],
                        help='plusargs of a run that the design file does not list, such as +test=cut_bursts')
    args = parser.parse_args()

    base = load_design(args.base)
    lp = load_design(args.lp)
    if base['top'] != lp['top']:
        fail(f'tops differ: {base["top"]} and {lp["top"]}')
    top = base['top']
    if base['bench']['files'] != lp['bench']['files'] or base['bench']['top'] != lp['bench']['top']:
        fail('the two design files name different benches')

    base_packages, base_modules = split_sources(base, args.base)
    lp_packages, lp_modules = split_sources(lp, args.lp)

    # Packages are compiled once, so LP must use the base's unchanged.
    if set(base_packages) != set(lp_packages):
        fail(f'packages differ: {sorted(set(base_packages) ^ set(lp_packages))}')
    for package, name in lp_packages.items():
        if Path(name).read_text() != Path(base_packages[package]).read_text():
            fail(f'package {package} of LP ({name}) differs from the base\'s ({base_packages[package]})')
    package_words = set()
    for name in set(base_packages.values()):
        package_words.update(code_words(Path(name).read_text()))
    clashes = (set(base_modules) | set(lp_modules)) & package_words
    if clashes:
        fail(f'module names also used in a package: {sorted(clashes)}')

    # PORTS
    top_text = Path(args.top).read_text()
    base_ports = ports(Path(base_modules[top]).read_text(), top)
    if ports(Path(lp_modules[top]).read_text(), top) != base_ports:
        fail(f'LP\'s {top} does not have the base\'s ports')
    if ports(top_text, top) != base_ports:
        fail(f'{args.top} does not have the base\'s ports')
    for direction, _, name in base_ports:
        if direction == 'output' and not re.search(rf'compare\("{name}",\s*{name},\s*base_{name}\)', top_text):
            fail(f'{args.top} does not compare output {name}')

    out = Path(args.out)
    stage = out / 'patched'
    lp_files = sorted(set(lp_modules.values()), key=lp['files'].index)
    lp_sources = {name: Path(name) for name in lp_files}
    if args.patch:
        for name in apply_patch(args.patch, lp_files, stage):
            print(f'lockstep: {args.patch} applied to LP\'s {name}')
        lp_sources = {name: stage / name for name in lp_files}

    if args.lp_sources:
        listed = [str(lp_sources.get(name, name)) for name in lp['files']]
        Path(args.lp_sources).write_text('\n'.join(listed) + '\n')

    # RENAMED COPIES
    sources = sorted(set(base_packages.values()), key=base['files'].index)
    base_sources = {name: Path(name) for name in base_modules.values()}
    copies = [('lp', lp_modules, lp_sources), ('base', base_modules, base_sources)]
    for suffix, modules, files in copies:
        folder = out / suffix
        folder.mkdir(parents=True, exist_ok=True)
        names = set(modules)
        for name, source in files.items():
            copy = folder / Path(name).name
            if str(copy) in sources:
                fail(f'two files named {Path(name).name} in one copy')
            copy.write_text(rename(source.read_text(), names, '_' + suffix))
            sources.append(str(copy))
    sources.append(args.top)
    sources.extend(base['bench']['files'])
    (out / 'sources.txt').write_text('\n'.join(sources) + '\n')

    # RUNS
    # As in sign-off, every run gets the first clock's period last.
    period = f'+period_ns={lp["clocks"][0]["period_ns"]}'
    runs = [(run_name(plusargs), plusargs) for plusargs in lp['bench']['plusargs'] + args.extra_run]
    if len({name for name, _ in runs}) != len(runs):
        fail('two runs of the same name')
    (out / 'runs.txt').write_text(''.join(f'{name} {plusargs} {period}\n' for name, plusargs in runs))
    (out / 'bench_top').write_text(lp['bench']['top'] + '\n')
    print(f'lockstep: {len(lp_modules)} modules of LP and {len(base_modules)} of the base, '
          f'{len(base_packages)} shared packages, {len(runs)} runs')


if __name__ == '__main__':
    main()
