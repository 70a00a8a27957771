#!/usr/bin/env python3
"""Faults in the coefficient tables that only PHASES_PER_TILE = 3 reads, each planted in a copy of the RTL.
The regression at P = 3 (scripts/regress.sh --phases 3) must fail on every copy with an output mismatch.

The default list is the one that CI runs. --sweep plants, one copy each, every entry of the P = 3 tables of
cpr_search_coef.v and cpr_derot_coef.v moved by one up and by one down, and lists the copies that passed."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLES = ("cpr_search_coef.v", "cpr_derot_coef.v")
ENTRY = re.compile(r"^(\s*5'd(\d+): pair = \{)6'd(\d+), 6'd(\d+)(\};)$")

# (name, file, old line, new line): one line replaced, which must be found exactly once
LISTED = [
    ("search_18_sine", "cpr_search_coef.v",
     "          5'd18: pair = {6'd12, 6'd29};",
     "          5'd18: pair = {6'd12, 6'd30};"),
    ("derot_9_cosine", "cpr_derot_coef.v",
     "          5'd9: pair = {6'd52, 6'd35};",
     "          5'd9: pair = {6'd53, 6'd35};"),
]


def p3_branch(lines, path):
    """Indices of the lines of the P = 3 branch of a table, between its 'if (PHASES_PER_TILE == 3)' and the
    'end else' that closes it. The P = 4 branch holds some of the same lines."""
    starts = [i for i, line in enumerate(lines) if "if (PHASES_PER_TILE == 3) begin" in line]
    if len(starts) != 1:
        raise RuntimeError("no single P = 3 branch in %s" % path)
    for end in range(starts[0] + 1, len(lines)):
        if lines[end].strip().startswith("end else begin"):
            return range(starts[0] + 1, end)
    raise RuntimeError("the P = 3 branch of %s has no end" % path)


def p3_entries(path):
    lines = open(path).read().split("\n")
    entries = []
    for index in p3_branch(lines, path):
        match = ENTRY.match(lines[index])
        if match:
            entries.append((lines[index], match))
    if len(entries) != 24:
        raise RuntimeError("%d entries in the P = 3 branch of %s, 24 expected" % (len(entries), path))
    return entries


def sweep(rtl):
    faults = []
    for file in TABLES:
        for line, match in p3_entries(os.path.join(rtl, file)):
            head, index, first, second, tail = match.groups()
            values = [int(first), int(second)]
            for field, label in ((0, "c"), (1, "s")):
                for step in (1, -1):
                    moved = list(values)
                    moved[field] += step
                    if not 0 <= moved[field] <= 63:
                        continue
                    name = "%s_%s_%s%s" % (file.split("_")[1], index, label, "up" if step > 0 else "down")
                    faults.append((name, file, line, "%s6'd%d, 6'd%d%s" % (head, moved[0], moved[1], tail)))
    return faults


def plant(base, name, file, old, new):
    copy = os.path.join(base, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(copy, "rtl"))
    path = os.path.join(copy, "rtl", file)
    text = open(path).read()
    lines = text.split("\n")
    found = [index for index in p3_branch(lines, path) if lines[index] == old]
    if len(found) != 1:
        raise RuntimeError("the line of fault %s was not found exactly once in the P = 3 branch of %s"
                           % (name, file))
    lines[found[0]] = new
    changed = "\n".join(lines)
    if changed == text:
        raise RuntimeError("the copy %s is unchanged" % name)
    with open(path, "w") as stream:
        stream.write(changed)
    return copy


def run(base, fault, blocks, seeds):
    name = fault[0]
    copy = plant(base, *fault)
    log = os.path.join(copy, "regress.log")
    with open(log, "w") as stream:
        status = subprocess.call([os.path.join(REPO, "scripts", "regress.sh"), "--phases", "3",
                                  "--rtl", os.path.join(copy, "rtl"), "--blocks", str(blocks),
                                  "--seeds", seeds, "--jobs", "2", "--out", os.path.join(copy, "run")],
                                 stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if status == 0 or "REGRESS PASS" in text:
        return name, "passed", "the regression passed on it"
    if "REGRESS FAIL: a run failed" not in text or "BENCH FAIL output mismatch" not in text:
        return name, "error", "the regression failed, but not on an output mismatch (log %s)" % log
    first = next(line for line in text.split("\n") if "BENCH FAIL output mismatch" in line)
    return name, "caught", first.split("BENCH FAIL ", 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--sweep", action="store_true", help="every P = 3 table entry moved by one")
    parser.add_argument("--blocks", type=int, default=8192)
    parser.add_argument("--seeds", default="1 2")
    parser.add_argument("--parallel", type=int, default=1, help="copies run at once, each with 2 jobs")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "regress_p3_faults"))
    args = parser.parse_args()

    results = []
    try:
        faults = sweep(os.path.join(REPO, "rtl")) if args.sweep else LISTED
        os.makedirs(args.out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
            for result in pool.map(lambda fault: run(args.out, fault, args.blocks, args.seeds), faults):
                print("%-8s %-22s %s" % (result[1], result[0], result[2]), flush=True)
                results.append(result)
    except RuntimeError as error:
        print("REGRESS P3 FAULTS FAIL: %s" % error)
        return 1
    missed = [r for r in results if r[1] != "caught"]
    if missed:
        print("REGRESS P3 FAULTS FAIL: %d of %d copies not caught: %s"
              % (len(missed), len(results), " ".join(r[0] for r in missed)))
        return 1
    print("REGRESS P3 FAULTS PASS: the regression at P = 3 rejected all %d copies" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
