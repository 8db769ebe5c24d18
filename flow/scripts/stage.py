#!/usr/bin/env python3
"""Run a flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import json
import os
import pathlib
import subprocess
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--stamp", required=True)
parser.add_argument("--inputs", nargs="+", required=True)
parser.add_argument("--outputs", nargs="+", required=True)
parser.add_argument("--tools", nargs="*", default=[])
parser.add_argument("--run", required=True)
args = parser.parse_args()

# Hash every input, the tool versions and the command itself
missing = [path for path in args.inputs if not pathlib.Path(path).is_file()]
if missing:
    sys.exit(f"{args.name}: input missing: {' '.join(missing)}")
hashes = {path: file_hash(path) for path in sorted(set(args.inputs))}
for tool in args.tools:
    version = subprocess.run(tool, shell=True, capture_output=True, text=True).stdout
    hashes[f"version of {tool}"] = hashlib.sha256(version.encode()).hexdigest()
hashes["command"] = hashlib.sha256(args.run.replace(os.getcwd(), ".").encode()).hexdigest()

# Compare with the stamp of the last good run
stamp = pathlib.Path(args.stamp)
previous = json.loads(stamp.read_text()) if stamp.exists() else {}
outputs_present = all(pathlib.Path(path).is_file() for path in args.outputs)
if previous == hashes and outputs_present:
    print(f"{args.name}: inputs unchanged, keeping {' '.join(pathlib.Path(p).name for p in args.outputs)}")
    sys.exit(0)
changed = sorted(key for key in hashes if previous.get(key) != hashes[key])
if not previous:
    print(f"{args.name}: no earlier run, running")
elif not outputs_present:
    print(f"{args.name}: outputs missing, running")
else:
    print(f"{args.name}: changed {', '.join(pathlib.Path(key).name for key in changed)}, running")

# Run the stage and stamp it only when it passes
stamp.unlink(missing_ok=True)
result = subprocess.run(args.run, shell=True, executable="/bin/bash")
if result.returncode != 0:
    sys.exit(f"{args.name}: failed with exit code {result.returncode}")
missing = [path for path in args.outputs if not pathlib.Path(path).is_file()]
if missing:
    sys.exit(f"{args.name}: finished without {' '.join(missing)}")
stamp.parent.mkdir(parents=True, exist_ok=True)
stamp.write_text(json.dumps(hashes, indent=1) + "\n")
print(f"{args.name}: done")
