"""Holds the change order's [frozen] exceptions and goals to the counts taken before the edit."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

REPAIR_ALLOWANCE = 30
BEGIN = "# removed cells, written by eco/eco1_frozen.py --write"
END = "# end of removed cells"


def fail(message):
    sys.exit(f"FAIL eco1_frozen: {message}")


def read_count(path):
    text = Path(path).read_text()
    match = re.search(r"^eco1_count: (.*)$", text, re.M)
    if not match:
        fail(f"{path} has no eco1_count line")
    words = match.group(1).split()
    if len(words) % 2:
        fail(f"unparsed count line: {match.group(0)}")
    return {key: int(value) for key, value in zip(words[::2], words[1::2])}


def read_removed(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        fail(f"{path} names no cell")
    return names


def expected_goals(count):
    return {
        "cells_moved": 0,
        "cells_removed": count["cells_removed"],
        "cells_added": count["cells_added"] + REPAIR_ALLOWANCE,
        "nets_rerouted": count["nets_rerouted_max"],
    }


# WRITE
def write(config, removed, count):
    text = Path(config).read_text()
    if BEGIN not in text or END not in text:
        fail(f"{config} has no block of removed cells")
    lines = [BEGIN, "except = ["] + [f'  "{name}",' for name in removed] + ["]", END]
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    text = head + "\n".join(lines) + tail
    for figure, bound in expected_goals(count).items():
        pattern = re.compile(r'(\[\[goal\]\]\nfigure = "%s"\nmax = )\d+' % figure)
        if not pattern.search(text):
            fail(f"{config} has no goal on {figure}")
        text = pattern.sub(lambda match: match.group(1) + str(bound), text)
    Path(config).write_text(text)


# CHECK
def check(config, removed, count):
    settings = tomllib.loads(Path(config).read_text())
    listed = settings.get("frozen", {}).get("except", [])
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    if missing or extra:
        fail(f"[frozen] except differs from the removed cells: {len(missing)} not listed "
             f"({', '.join(missing[:3])}), {len(extra)} listed but not removed ({', '.join(extra[:3])})")
    goals = {goal["figure"]: goal for goal in settings.get("goal", [])}
    for figure, bound in expected_goals(count).items():
        if figure not in goals or goals[figure].get("max") != bound:
            fail(f"goal {figure} is {goals.get(figure, {}).get('max')}, the count gives {bound}")
    print(f"PASS eco1_frozen: {len(removed)} removed cells listed, goals "
          + ", ".join(f"{figure} <= {bound}" for figure, bound in expected_goals(count).items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--count", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    removed = read_removed(args.removed)
    count = read_count(args.count)
    if count.get("cells_removed") != len(removed):
        fail(f"the count removes {count.get('cells_removed')} cells, the list {len(removed)}")
    if args.write:
        write(args.config, removed, count)
    check(args.config, removed, count)


if __name__ == "__main__":
    main()
