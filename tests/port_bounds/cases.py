#!/usr/bin/env python3
# Port bound probe case lists

import argparse
import random
import sys

from conditions import FORMER_ROWS, RATE_ROWS

# Named inputs of the fault report against the former table
REPORTED = [
    "+content=raw +width=329 +height=64 +latency=170 +crop0=0 +crop1=8 +crop2=1 +crop3=2"
    " +hbase0=1000000000 +hbase1=1000100000 +hbase2=1000200000 +hbase3=1000300000"
    " +pbase0=2000000000 +pbase1=2001000000 +pbase2=2002000000 +pbase3=2003000000",
    "+content=raw +width=329 +height=64 +latency=170 +crop0=15 +crop1=0 +crop2=7 +crop3=3"
    " +hbase0=1000000000 +hbase1=1000100000 +hbase2=1000200000 +hbase3=1000300000"
    " +pbase0=2000000000 +pbase1=2001000000 +pbase2=2002000000 +pbase3=2003000000",
    "+content=raw +width=329 +height=64 +latency=170 +crop0=8 +crop1=8 +crop2=8 +crop3=8"
    " +hbase0=DDE42E8600 +hbase1=B31D0509E0 +hbase2=0BA073AE60 +hbase3=CA605906C0"
    " +pbase0=187B123500 +pbase1=EE66EE5C00 +pbase2=8212175F00 +pbase3=38BA897E00",
    "+content=raw +width=329 +height=48 +latency=170 +crop0=0 +crop1=8 +crop2=1 +crop3=2"
    " +hbase0=1000000000 +hbase1=1000100000 +hbase2=1000200000 +hbase3=1000300000"
    " +pbase0=2000000000 +pbase1=2001000000 +pbase2=2002000000 +pbase3=2003000000",
    "+content=raw +width=720 +height=64 +latency=180 +crop0=15 +crop1=0 +crop2=7 +crop3=3",
]

# Inputs that the sweep found against the former rows at 140 and 180 cycles
FOUND = [
    "+content=raw +width=133 +height=64 +latency=140 +seed=7",
    "+content=raw +width=720 +height=64 +latency=180 +seed=180002",
    "+content=raw +width=914 +height=64 +latency=180 +seed=180002",
]

# Number of seeds at each width at the row's latency, and the share of widths that also run at a lower latency
SEEDS = {"raw_130": 2, "raw_150": 2, "raw_160": 3, "raw_170": 2, "raw_180_720": 4, "raw_180_902": 4, "flat_250": 1}


def height_for(width):
    if width >= 200:
        return 64
    return 128 if width >= 96 else 256


def rate_cases(rows, seeds, lower_every):
    chooser = random.Random(31)
    cases = []
    for name, content, first, last, latency, _ in rows:
        for width in range(first, last + 1):
            for k in range(seeds.get(name, 1)):
                cases.append(f"+content={content} +width={width} +height={height_for(width)} +latency={latency}"
                             f" +seed={chooser.randrange(1, 1 << 30)}")
            if lower_every and width % lower_every == 0:
                lower = chooser.randrange(20, latency)
                cases.append(f"+content={content} +width={width} +height={height_for(width)} +latency={lower}"
                             f" +seed={chooser.randrange(1, 1 << 30)}")
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the rate case list of the port bound probe")
    parser.add_argument("--negative", action="store_true", help="the inputs against the former rows alone")
    arguments = parser.parse_args()
    if arguments.negative:
        cases = REPORTED + FOUND
    else:
        rows = [row for row in RATE_ROWS if row[0] not in ("raw_180_902",)]
        cases = rate_cases(rows, SEEDS, 3) + REPORTED + FOUND
    sys.stdout.write("\n".join(cases) + "\n")


if __name__ == "__main__":
    main()
