#!/usr/bin/env python3
"""Copy of the RTL with one instance's output port stuck at a constant."""
import argparse
import pathlib
import re
import shutil
import sys


def module_spans(text):
    """Name -> (start, end) of each module in a source text."""
    spans = {}
    for m in re.finditer(r'^\s*module\s+(\w+)', text, re.M):
        end = text.index('endmodule', m.end()) + len('endmodule')
        spans[m.group(1)] = (m.start(), end)
    return spans


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--rtl', required=True, help='folder of the RTL sources')
    ap.add_argument('--top', required=True)
    ap.add_argument('--path', required=True, help='instance path and port, e.g. u_a.u_b.out')
    ap.add_argument('--value', required=True, choices=['0', '1'])
    ap.add_argument('--out', required=True)
    args = ap.parse_args()

    src = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    files = {}
    where = {}
    for f in sorted(src.glob('*.v')):
        files[f.name] = f.read_text()
        for name in module_spans(files[f.name]):
            where[name] = f.name

    *instances, port = args.path.split('.')
    if not instances:
        sys.exit('stuck_at: the path names no instance')
    chain = [args.top]
    for inst in instances:
        parent = chain[-1]
        if parent not in where:
            sys.exit(f'stuck_at: no module {parent}')
        text = files[where[parent]]
        start, end = module_spans(text)[parent]
        body = text[start:end]
        found = re.findall(r'^\s*(\w+)\s*(?:#\s*\([^;]*?\))?\s*' + re.escape(inst) + r'\s*\(',
                           body, re.M | re.S)
        if len(found) != 1:
            sys.exit(f'stuck_at: {inst} is not one instance in {parent}')
        chain.append(found[0])

    # Copies of every module below the top on the path, so that the other
    # instances of the same modules keep their logic
    renamed = {}
    extra = []
    for depth in range(len(chain) - 1, 0, -1):
        name = chain[depth]
        text = files[where[name]]
        start, end = module_spans(text)[name]
        body = text[start:end]
        body = re.sub(r'(^\s*module\s+)' + name + r'\b', r'\g<1>' + name + '_stuck', body, count=1, flags=re.M)
        if depth == len(chain) - 1:
            decl = re.search(r'output\s+wire\s+(?:\[[^\]]+\]\s*)?' + re.escape(port) + r'\b', body)
            if not decl:
                sys.exit(f'stuck_at: {port} is no output wire of {name}')
            drivers = re.findall(r'^\s*assign\s+' + re.escape(port) + r'\s*=', body, re.M)
            if len(drivers) != 1:
                sys.exit(f'stuck_at: {port} of {name} has no single assign')
            width = re.search(r'output\s+wire\s+(\[[^\]]+\])?\s*' + re.escape(port) + r'\b', body).group(1) or ''
            body = re.sub(r'^(\s*)assign\s+' + re.escape(port) + r'(\s*=)',
                          lambda m: f'{m.group(1)}wire {width} {port}_free;\n'
                                    f'{m.group(1)}assign {port} = {{$bits({port}){{1\'b{args.value}}}}};\n'
                                    f'{m.group(1)}assign {port}_free{m.group(2)}',
                          body, count=1, flags=re.M)
        else:
            child_inst = instances[depth]
            child = chain[depth + 1]
            body, n = re.subn(r'(^\s*)' + child + r'(\s*(?:#\s*\([^;]*?\))?\s*' + re.escape(child_inst) + r'\s*\()',
                              r'\g<1>' + child + r'_stuck\2', body, count=1, flags=re.M | re.S)
            if n != 1:
                sys.exit(f'stuck_at: {child_inst} not renamed in {name}')
        extra.append(body)
        renamed[name] = name + '_stuck'

    top_text = files[where[args.top]]
    start, end = module_spans(top_text)[args.top]
    body = top_text[start:end]
    body, n = re.subn(r'(^\s*)' + chain[1] + r'(\s*(?:#\s*\([^;]*?\))?\s*' + re.escape(instances[0]) + r'\s*\()',
                      r'\g<1>' + chain[1] + r'_stuck\2', body, count=1, flags=re.M | re.S)
    if n != 1:
        sys.exit(f'stuck_at: {instances[0]} not renamed in {args.top}')
    files[where[args.top]] = top_text[:start] + body + top_text[end:]

    for name, text in files.items():
        (out / name).write_text(text)
    (out / 'stuck_at_modules.v').write_text('\n\n'.join(extra) + '\n')
    print(f'stuck_at: {args.path} stuck at {args.value} through ' + ' > '.join(chain))


if __name__ == '__main__':
    main()
