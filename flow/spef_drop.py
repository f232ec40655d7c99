#!/usr/bin/env python3
"""Copy of a SPEF without the nets named in a list"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    with open(listing) as names:
        drop = {plain(line.strip()) for line in names if line.strip()}

    index = {}
    in_map = False
    in_net = False
    skipping = False
    kept = 0
    dropped = set()
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*END"):
                in_net = False
            if skipping:
                skipping = in_net
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if fields[0][1:].isdigit() and len(fields) == 2:
                    index[fields[0]] = plain(fields[1].strip())
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                in_net = True
                token = line.split()[1]
                name = index.get(token, plain(token))
                if name in drop:
                    dropped.add(name)
                    skipping = True
                    continue
                kept += 1
            out.write(line)

    if in_net:
        sys.exit(f"spef_drop: {source} ends inside a net")
    if not kept and not dropped:
        sys.exit(f"spef_drop: {source} holds no net")
    print(f"spef_drop: {len(dropped)} nets dropped, {kept} kept, "
          f"{len(drop) - len(dropped)} listed nets not in the SPEF")


if __name__ == "__main__":
    main()
