#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Comment forms by suffix: a line that opens the file in this form is the writer's own header.
COMMENTS = {".lib": (re.compile(r"^/\*.*\*/\s*$"), "/* {} */"), ".lef": (re.compile(r"^#"), "# {}")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--note", required=True, help="first line of each view, without comment marks")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    for view in map(Path, args.views):
        if view.suffix not in COMMENTS:
            print(f"FAIL  stamp_view: no comment form for {view}")
            return 1
        header, form = COMMENTS[view.suffix]
        lines = view.read_text().splitlines(keepends=True)
        while lines and header.match(lines[0]):
            lines.pop(0)
        if not lines:
            print(f"FAIL  stamp_view: {view} holds nothing but comments")
            return 1
        view.write_text(form.format(args.note) + "\n" + "".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
