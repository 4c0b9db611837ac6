#!/usr/bin/env python3
"""Apply one mutant of COMMIT_APPLIED to a copy of the RTL."""

import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: mutate.py MUTANTS_TSV NAME COPY_FOLDER")
    table, name, folder = sys.argv[1:]
    rows = [line.rstrip("\n").split("\t") for line in open(table) if line.strip() and not line.startswith("#")]
    for row in rows:
        if len(row) != 4:
            raise SystemExit(f"mutate: FAIL unread row in {table}: {row}")
    found = [row for row in rows if row[0] == name]
    if len(found) != 1:
        raise SystemExit(f"mutate: FAIL {len(found)} rows named {name} in {table}")
    _, path, text, replacement = found[0]
    source = open(f"{folder}/{path}").read()
    if source.count(text) != 1:
        raise SystemExit(f"mutate: FAIL {name}: the text appears {source.count(text)} times in {path}")
    open(f"{folder}/{path}", "w").write(source.replace(text, replacement))
    print(f"mutate: {name} applied to {folder}/{path}")


if __name__ == "__main__":
    main()
