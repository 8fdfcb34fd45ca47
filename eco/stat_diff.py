import re
import sys
from pathlib import Path

FLOPS = ("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_dll", "sg13g2_dlh")


def cells(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if not counts:
        sys.exit(f"{path} holds no cell counts")
    return counts


base, revision = Path(sys.argv[1]), Path(sys.argv[2])
print(f"{'unit':12s} {'cells':>7s} {'added':>6s} {'flops':>6s} {'added':>6s}")
for unit in sys.argv[3:]:
    before = cells(base / f"stat_{unit}.txt")
    after = cells(revision / f"stat_{unit}.txt")
    flops_before = sum(count for name, count in before.items() if name.startswith(FLOPS))
    flops_after = sum(count for name, count in after.items() if name.startswith(FLOPS))
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"{unit:12s} {total_after:7d} {total_after - total_before:+6d} {flops_after:6d} {flops_after - flops_before:+6d}")
    for name in sorted(set(before) | set(after)):
        if before.get(name, 0) != after.get(name, 0):
            print(f"  {name:28s} {before.get(name, 0):6d} -> {after.get(name, 0):6d}")
