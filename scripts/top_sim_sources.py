#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="tree with designs/cpr_top.json and its RTL")
parser.add_argument("--repo", required=True, help="tree with the testbench and the models")
parser.add_argument("--bench", required=True, help="testbench file, relative to --repo")
args = parser.parse_args()

design_file = os.path.join(args.root, "designs", "cpr_top.json")
with open(design_file) as stream:
    design = json.load(stream)

print("+timescale+1ps/1ps")
for folder in design.get("inc", []):
    path = os.path.join(args.root, folder)
    if not os.path.isdir(path):
        sys.exit(f"include folder {path} is missing")
    print(f"+incdir+{path}")

print(os.path.join(args.repo, args.bench))
for model in ["fakeregfile_64x64.v", "fakeram7_256x32.v", "ICGx2_ASAP7_75t_SL.v"]:
    print(os.path.join(args.repo, "models", model))

files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(args.root, pattern)))
    if not matches:
        sys.exit(f"pattern {pattern} matches no file")
    files += matches
for name in files:
    print(name)
