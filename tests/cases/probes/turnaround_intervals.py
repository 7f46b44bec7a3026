#!/usr/bin/env python3
# Intervals between first PRB beats at the fh_* port, from bench logs with turnaround.patch applied
import re
import sys
from collections import Counter

BEAT = re.compile(r"TURNAROUND beat (\d+) cycle (\d+) symbol (\d+) antenna (\d+) pass (\d+) "
                  r"limit (\d+) last (\d) commit (\d)")

for log in sys.argv[1:]:
    beats = [tuple(int(x) for x in m.groups()) for m in map(BEAT.match, open(log)) if m]
    first = [beat for beat in beats if beat[0] == 1]
    within, boundary = Counter(), Counter()
    for before, after in zip(first, first[1:]):
        if before[2] != after[2]:
            continue
        interval = after[1] - before[1]
        if before[4] == after[4]:
            within[interval] += 1
        else:
            boundary[interval] += 1
    print(log)
    print("  within a pass, cycles: count", dict(within))
    print("  at a pass boundary, cycles: count", dict(boundary))
