import re
import sys

# The router ends its first pass with a congestion table whose last column is the overflow, and
# reports GRT-9010 where an incremental route after a repair leaves overflow behind.
log = open(sys.argv[1]).read()

tables = re.findall(r"GRT-0096\] Final congestion report:.*?^Total\s.*?(\d+)\s*$", log, re.S | re.M)
if not tables:
    sys.exit(f"route_overflow: no congestion table in {sys.argv[1]}")
first = int(tables[-1])
repairs = [int(tracks) for tracks in
           re.findall(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", log)]
later = max(repairs, default=0)

print(f"route_overflow: {first} tracks over after global route, up to {later} after its repairs")
sys.exit(1 if first or later else 0)
