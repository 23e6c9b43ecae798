#!/usr/bin/env python3
"""Print the RTL files that a top module reaches, one module per file.

Usage: rtl_files.py RTL_DIR TOP
"""

import os
import re
import sys


def main():
    folder, top = sys.argv[1], sys.argv[2]
    files = {}
    for name in sorted(os.listdir(folder)):
        stem, extension = os.path.splitext(name)
        if extension in ('.sv', '.v'):
            files[stem] = os.path.join(folder, name)
    statement = re.compile(r'^\s*(\w+)\s*(?:#|\w+\s*\()', re.MULTILINE)

    reached = []
    pending = [top]
    while pending:
        module = pending.pop(0)
        if module in reached or module not in files:
            continue
        reached.append(module)
        with open(files[module]) as source:
            text = re.sub(r'//.*', '', source.read())
        pending.extend(name for name in statement.findall(text) if name in files)

    if top not in reached:
        sys.exit(f'rtl_files: no file {top}.sv in {folder}')
    print(' '.join(files[module] for module in reached))


main()
