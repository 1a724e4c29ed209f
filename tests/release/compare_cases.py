# ============================================================================
# compare_cases.py                  Committed cases against a reference set
# ============================================================================
# Compares every case of the reference folder with the committed one, record
# by record: the expected records (*.expect.hex), the stimulus (*.stim.hex)
# and the flags (*.flag.hex). A case missing on either side, a record count
# that its first line does not give, or any record that differs fails. Prints
# one line for each case and a verdict line.

import argparse
import os
import sys


def read_records(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if not lines:
        raise ValueError(f"{path}: empty")
    records = [int(line, 16) for line in lines]
    return records


def read_counted(path):
    records = read_records(path)
    count, body = records[0], records[1:]
    if count != len(body):
        raise ValueError(f"{path}: line 1 gives {count} records, the file holds {len(body)}")
    return body


def case_files(folder):
    return sorted(name for name in os.listdir(folder) if name.endswith(".hex"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("committed")
    arguments = parser.parse_args()

    reference = case_files(arguments.reference)
    committed = case_files(arguments.committed)
    if not reference:
        print(f"compare_cases: no cases in {arguments.reference}")
        return 1
    failures = 0
    for name in sorted(set(reference) | set(committed)):
        if name not in committed or name not in reference:
            side = arguments.committed if name not in committed else arguments.reference
            print(f"compare_cases: {name}: missing in {side}")
            failures += 1
            continue
        reader = read_counted if name.endswith(".expect.hex") else read_records
        try:
            old = reader(os.path.join(arguments.reference, name))
            new = reader(os.path.join(arguments.committed, name))
        except ValueError as error:
            print(f"compare_cases: {error}")
            failures += 1
            continue
        differing = [i for i in range(min(len(old), len(new))) if old[i] != new[i]]
        if len(old) != len(new) or differing:
            first = differing[0] if differing else min(len(old), len(new))
            print(f"compare_cases: {name}: {len(old)} and {len(new)} records, "
                  f"{len(differing)} differ, first at record {first}")
            failures += 1
        else:
            print(f"compare_cases: {name}: {len(new)} records equal")
    if failures:
        print(f"compare_cases: FAIL, {failures} of {len(set(reference) | set(committed))} files differ")
        return 1
    print(f"compare_cases: PASS, {len(reference)} files equal record by record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
