#!/usr/bin/env python3
"""Make the lock that a past release was compared with, from its own tree.

Every file under today's lock (LOCK) that the release's tree (TREE) also has, at
the same path, is copied from the tree into OUTPUT: the release passed its lock
check, so its copies of the locked files are the lock as it stood then. A file
that the tree lacks was not locked then and is left out; locked pending lists
('pending' files) are taken from the tree where it has them. The script fails if
the tree holds none of the locked files, since then no lock could be made.

Usage: scripts/release_lock.py --lock LOCK --tree TREE --output OUTPUT
"""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lock", required=True, type=Path)
    parser.add_argument("--tree", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    if not args.lock.is_dir():
        print(f"release_lock: no lock folder {args.lock}", file=sys.stderr)
        return 1
    if args.output.exists():
        shutil.rmtree(args.output)
    args.output.mkdir(parents=True)

    copied = []
    left_out = []
    for locked in sorted(path for path in args.lock.rglob("*") if path.is_file()):
        relative = locked.relative_to(args.lock)
        own = args.tree / relative
        if own.is_file():
            target = args.output / relative
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(own, target)
            copied.append(str(relative))
        elif locked.name != "pending":
            left_out.append(str(relative))

    for name in copied:
        print(f"release_lock: from the tree  {name}")
    for name in left_out:
        print(f"release_lock: not in the tree {name} (not locked at that release)")
    if not copied:
        print("release_lock: the tree holds none of the locked files", file=sys.stderr)
        return 1
    print(f"release_lock: {len(copied)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
