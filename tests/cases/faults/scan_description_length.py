#!/usr/bin/env python3
"""deliberate test bug: the scan description drops one flop from the middle of chain 3, with the chain's length,
its segments and the positions behind it renumbered so that the file stays consistent."""

import sys

CHAIN = "3"
DROPPED = 1000


def main(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    result = []
    dropped = False
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[1] != CHAIN:
            result.append(line)
            continue
        if words[0] == "chain":
            words[4] = str(int(words[4]) - 1)
        elif words[0] == "segment":
            first, last = int(words[2]), int(words[3])
            words[2] = str(first - (first > DROPPED))
            words[3] = str(last - (last >= DROPPED))
        elif words[0] == "latch":
            words[2] = str(int(words[2]) - (int(words[2]) > DROPPED))
        elif words[0] == "flop":
            position = int(words[2])
            if position == DROPPED:
                dropped = True
                continue
            words[2] = str(position - (position > DROPPED))
        result.append(" ".join(words))
    if not dropped:
        sys.exit(f"{path} has no flop {DROPPED} in chain {CHAIN}")
    with open(path, "w") as handle:
        handle.write("\n".join(result) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
