"""Drop the [[extra_bench]] tables from a sign-off configuration, in place."""

import sys


def main(path):
    lines = open(path).read().split("\n")
    kept = []
    dropped = 0
    inside = False
    for line in lines:
        stripped = line.strip()
        if stripped == "[[extra_bench]]":
            inside = True
            dropped += 1
            continue
        if inside and (stripped.startswith("[") or stripped == ""):
            inside = False
        if not inside:
            kept.append(line)
    if dropped != 1:
        print(f"bench-candidate: FAIL expected one [[extra_bench]] in {path}, found {dropped}")
        return 1
    open(path, "w").write("\n".join(kept))
    if "extra_bench" in open(path).read():
        print(f"bench-candidate: FAIL {path} still names an extra bench")
        return 1
    print(f"bench-candidate: dropped the extra bench from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
