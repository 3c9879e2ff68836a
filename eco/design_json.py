#!/usr/bin/env python3
"""Writes the design file of a patched release: the patched copies of the RTL and the bench."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
source = arguments.source.rstrip("/")
design["files"] = [f"{source}/{path}" for path in design["files"]]
# The patched bench's own file list, which a release's bench patch may extend
bench_list = Path(source) / "tb" / "trg_tb_files.f"
if not bench_list.is_file():
    raise SystemExit(f"design_json: {bench_list} is missing")
bench_files = [line.strip() for line in bench_list.read_text().splitlines() if line.strip()]
design["bench"]["files"] = [f"{source}/{path}" for path in bench_files]
for path in design["files"] + design["bench"]["files"]:
    if not Path(path).is_file():
        raise SystemExit(f"design_json: {path} is missing")
Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
