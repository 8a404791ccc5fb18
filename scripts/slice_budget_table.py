#!/usr/bin/env python3
"""Table of the slices' port groups at their eight placements, from the flat runs' slack files."""

import argparse
import csv
import sys

COLUMNS = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]


def fail(text):
    print(f"slice_budgets: FAIL, {text}")
    sys.exit(1)


def read_slacks(paths):
    rows = []
    for path in paths:
        try:
            with open(path, newline="") as handle:
                rows.extend(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            fail(f"can't read {path} ({error.strerror})")
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slacks", action="append", required=True, help="slice_budgets_CORNER.tsv, once a corner")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    arguments = parser.parse_args()

    rows = read_slacks(arguments.slacks)
    slack = {}
    budget = {}
    worst_path = {}
    groups = []
    instances = []
    for row in rows:
        group = (row["group"], row["direction"])
        if group not in groups:
            groups.append(group)
        if row["instance"] not in instances:
            instances.append(row["instance"])
        key = (row["instance"], group, row["check"], row["corner"])
        if key in slack:
            fail(f"{' '.join(key[:1] + group + key[2:])} appears twice")
        slack[key] = float(row["slack_ps"])
        worst_path[key] = (row["startpoint"], row["endpoint"])
        budget[group] = (row["budget_max_ps"], row["budget_min_ps"])

    instances.sort()
    if len(instances) != arguments.instances:
        fail(f"{len(instances)} instances in the slack files, {arguments.instances} expected")

    missing = [
        f"{instance} {group} ({direction}) {check} at {corner}"
        for instance in instances
        for group, direction in groups
        for check, corner in COLUMNS
        if (instance, (group, direction), check, corner) not in slack
    ]
    if missing:
        fail(f"{len(missing)} entries can't be computed, such as {missing[0]}")

    sections = []
    for check, corner in COLUMNS:
        header = ["group", "dir", "max", "min"] + instances
        body = []
        for group in groups:
            cells = [f"{slack[(instance, group, check, corner)]:.1f}" for instance in instances]
            body.append([group[0], group[1], *budget[group], *cells])
        sections.append(f"{check.capitalize()} slack at {corner} (ps)\n\n" + rst_table(header, body))

    misses = sorted(
        (value, key) for key, value in slack.items() if value < 0
    )
    verdict = "every entry met" if not misses else f"{len(misses)} entries missed"
    text = "\n\n".join(sections) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text)
    for value, (instance, (group, direction), check, corner) in misses:
        start, end = worst_path[(instance, (group, direction), check, corner)]
        print(f"missed: {instance} {group} ({direction}) {check} at {corner}, {value:.1f} ps, {start} to {end}")
    if misses:
        print(f"slice_budgets: FAIL, {verdict}")
        sys.exit(1)
    print(f"slice_budgets: PASS, {verdict} at {len(instances)} placements in {arguments.out}")


if __name__ == "__main__":
    main()
