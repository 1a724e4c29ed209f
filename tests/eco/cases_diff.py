# ============================================================================
# cases_diff.py                    Records of revision 0x02 against release 1.3
# ============================================================================

import argparse
import difflib
import importlib
import os
import sys

KIND_RANGING  = 0x1
KIND_SUMMARY  = 0x2
KIND_READBACK = 0x4


def kind(record):
    return record >> 60


def id_readback(record):
    return kind(record) == KIND_READBACK and (record >> 58) & 3 == 0 and (record >> 48) & 0xFF == 0


def read_records(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    count = int(lines[0], 16)
    records = [int(line, 16) for line in lines[1:]]
    if len(records) != count:
        raise ValueError(f"{path}: line 1 gives {count} records, the file holds {len(records)}")
    return records


def read_flags(path):
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        return [int(character) for character in stream.read().split()]


def case_names(folder):
    return sorted(name[:-len(".stim.hex")] for name in os.listdir(folder) if name.endswith(".stim.hex"))


# ============================================================================
# One case
# ============================================================================


def compare_case(rcu, name, old_folder, new_folder, lanes):
    """Returns (listed differences, problems, the least M - H of a detected code)."""
    closest = None
    listed = []
    problems = []
    old_base = os.path.join(old_folder, name)
    new_base = os.path.join(new_folder, name)

    with open(old_base + ".stim.hex") as old_stream, open(new_base + ".stim.hex") as new_stream:
        if old_stream.read() != new_stream.read():
            return listed, [f"{name}: the stimulus differs, so its records cannot be compared"], closest
    old = read_records(old_base + ".expect.hex")
    new = read_records(new_base + ".expect.hex")
    old_flags = read_flags(old_base + ".flag.hex")
    new_flags = read_flags(new_base + ".flag.hex")

    # M and H of every opportunity, from the stimulus
    model = rcu.RcuModel(lanes=lanes)
    model.run(rcu.read_stimulus(old_base + ".stim.hex"))
    opportunities = model.opportunities
    if sum(kind(record) == KIND_SUMMARY for record in old) != len(opportunities):
        return listed, [f"{name}: release 1.3 gives {sum(kind(r) == KIND_SUMMARY for r in old)} summary "
                        f"records, the model {len(opportunities)} complete opportunities"], closest

    # Release 1.3's records as revision 0x02 must give them, each with its
    # line and, for a ranging record, its code, M and H
    predicted = []
    notes = []
    predicted_flags = []
    reasons = {}
    number = 0
    detector = 0
    removed = 0
    for line, record in enumerate(old, start=2):
        note = ""
        if kind(record) in (KIND_RANGING, KIND_SUMMARY):
            flag = None if old_flags is None else old_flags[detector]
            detector += 1
            opportunity = opportunities[number]
            limit = rcu.threshold(opportunity.threshold, opportunity.received_energy)
        if kind(record) == KIND_RANGING:
            code = (record >> 48) & 0xFF
            magnitude = opportunity.magnitudes[code]
            note = f" (opportunity {number}, code {code}, M = {magnitude}, H = {limit})"
            if (record & 0xFFFF) != magnitude >> 8:
                problems.append(f"{name}: expect line {line}: the record gives M >> 8 = {record & 0xFFFF}, "
                                f"the model M = {magnitude}")
            if magnitude > limit and (closest is None or magnitude - limit < closest):
                closest = magnitude - limit
            if magnitude == limit:
                removed += 1
                listed.append(f"{name}: line {line}, removed: ranging record {record:016x} of opportunity "
                              f"{number}, code {code}, at M = H = {magnitude} "
                              f"(THRESHOLD {opportunity.threshold}, E {opportunity.received_energy})")
                continue
        elif kind(record) == KIND_SUMMARY:
            if record & ((1 << 34) - 1) != opportunity.received_energy:
                problems.append(f"{name}: expect line {line}: the summary gives E = "
                                f"{record & ((1 << 34) - 1)}, the model {opportunity.received_energy}")
            count = (record >> 50) & 0x1FF
            if removed:
                changed = (record & ~(0x1FF << 50)) | ((count - removed) << 50)
                reasons[len(predicted)] = (line, f"summary record {record:016x} of opportunity {number}: "
                                           f"count {count} to {count - removed}, "
                                           f"{removed} removed at M = H")
                record = changed
            number += 1
            removed = 0
        elif id_readback(record) and (record >> 8) & 0xFF == 0x01:
            reasons[len(predicted)] = (line, f"readback record {record:016x} of ID: [15:8] 0x01 to 0x02")
            record = (record & ~0xFF00) | (0x02 << 8)
        predicted.append(record)
        notes.append((line, note))
        if kind(record) in (KIND_RANGING, KIND_SUMMARY) and flag is not None:
            predicted_flags.append(flag)

    # Record by record against the patched copy
    matcher = difflib.SequenceMatcher(None, predicted, new, autojunk=False)
    for operation, first, last, new_first, new_last in matcher.get_opcodes():
        if operation == "equal":
            for index in range(first, last):
                if index in reasons:
                    old_line, text = reasons[index]
                    listed.append(f"{name}: line {old_line}, now line {new_first + index - first + 2}: {text}")
            continue
        for index in range(first, last):
            old_line, note = notes[index]
            problems.append(f"{name}: line {old_line}: {predicted[index]:016x}{note}, as revision 0x02 "
                            f"gives release 1.3's record, is not in the patched copy")
        for index in range(new_first, new_last):
            problems.append(f"{name}: line {index + 2} of the patched copy: {new[index]:016x} is not "
                            f"among release 1.3's records under revision 0x02")

    # The generator writes a flag file only where some flag depends on timing
    if (predicted_flags if 2 in predicted_flags else None) != new_flags:
        problems.append(f"{name}: the flag digits differ from release 1.3's without the removed records")
    return listed, problems, closest


# ============================================================================
# Folders
# ============================================================================


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release 1.3's cases")
    parser.add_argument("new", help="the patched copy's cases")
    parser.add_argument("--model", required=True, help="folder of the patched rcu_model.py")
    parser.add_argument("--lanes", type=int, default=6)
    options = parser.parse_args(arguments)
    sys.path.insert(0, options.model)
    rcu = importlib.import_module("rcu_model")

    old_names = case_names(options.old)
    new_names = case_names(options.new)
    problems = [f"{name}: missing from the patched copy" for name in old_names if name not in new_names]
    differing = 0
    for name in old_names:
        if name not in new_names:
            continue
        listed, case_problems, closest = compare_case(rcu, name, options.old, options.new, options.lanes)
        records = len(read_records(os.path.join(options.old, name + ".expect.hex")))
        nearest = "" if closest is None else f", detected codes at M - H >= {closest}"
        print(f"case {name}: {records} records of release 1.3, {len(listed)} differ, "
              f"{len(case_problems)} unexplained{nearest}")
        for text in listed:
            print("    " + text)
        for text in case_problems:
            print("    UNEXPLAINED " + text)
        differing += len(listed)
        problems += case_problems

    added = [name for name in new_names if name not in old_names]
    for name in added:
        records = read_records(os.path.join(options.new, name + ".expect.hex"))
        counts = [sum(kind(record) == value for record in records) for value in (1, 2, 3, 4)]
        print(f"new case {name}: {len(records)} records, {counts[0]} ranging, {counts[1]} summary, "
              f"{counts[2]} CINR, {counts[3]} readback")

    if problems:
        print(f"CASES DIFF FAIL: {len(problems)} differences unexplained in {len(old_names)} cases")
        return 1
    print(f"CASES DIFF PASS: {len(old_names)} cases of release 1.3, {differing} records differ, "
          f"each for M = H or the ID revision; {len(added)} new cases")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
