#!/usr/bin/env python3
"""Bump points for the drop estimate"""

import sys
import tomllib

# Print each rail's points of the sign-off configuration as RAIL x,y;x,y
try:
    with open(sys.argv[1], "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
except (OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
    print(f"estimate: cannot read the bump points: {error}", file=sys.stderr)
    sys.exit(1)
for rail in ("VDD", "VSS"):
    if not sources.get(rail):
        print(f"estimate: no bump points for {rail}", file=sys.stderr)
        sys.exit(1)
    print(rail, ";".join(f"{x},{y}" for _, x, y in sources[rail]), end=" ")
print()
