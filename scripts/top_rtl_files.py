#!/usr/bin/env python3
"""RTL files of the top level, with the hardened blocks left out."""

import argparse
import glob
import json
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)(?:\s*#\s*\(|\s+[A-Za-z_]\w*\s*\()", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
KEYWORDS = {"always", "assign", "begin", "case", "else", "end", "for", "generate", "if", "module", "reg", "wire"}
KIT_CELL = re.compile(r"^[A-Z]\w*_ASAP7_75t_\w+$|^fake(ram|regfile)\w*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/cpr_top.json")
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--hard", nargs="*", default=["cpr_tile"])
    options = parser.parse_args()

    with open(options.design) as stream:
        design = json.load(stream)
    files = sorted({name for pattern in design["files"] for name in glob.glob(pattern)})
    if not files:
        sys.exit("top_rtl_files: the design file lists no RTL")

    defined = {}
    children = {}
    for name in files:
        with open(name) as stream:
            text = COMMENT.sub("", stream.read())
        modules = MODULE.findall(text)
        if len(modules) != 1:
            sys.exit(f"top_rtl_files: {name} defines {len(modules)} modules")
        module = modules[0]
        if module in defined:
            sys.exit(f"top_rtl_files: {module} is defined in {defined[module]} and {name}")
        defined[module] = name
        children[module] = set(INSTANCE.findall(text))

    if options.top not in defined:
        sys.exit(f"top_rtl_files: no module {options.top}")
    needed = []
    pending = [options.top]
    while pending:
        module = pending.pop()
        if module in needed:
            continue
        needed.append(module)
        for child in children[module]:
            if child in options.hard or child in KEYWORDS or KIT_CELL.match(child):
                continue
            if child in defined:
                pending.append(child)
            else:
                sys.exit(f"top_rtl_files: {module} instantiates {child}, which is defined nowhere")
    print(" ".join(sorted(defined[module] for module in needed)))


if __name__ == "__main__":
    main()
