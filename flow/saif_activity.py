# ============================================================================
# saif_activity.py                  Pin and net activity of a SAIF file
# ============================================================================

import argparse
import re
import sys

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
ENTRY = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG|TB|TZ)\s+\d+\))+)\)$")
FIELD = re.compile(r"\((T0|T1|TX|TC|IG|TB|TZ)\s+(\d+)\)")


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# The block's own nets lie in its scope, each cell's pins in the cell's
# scope one level below. Deeper scopes hold the cell models' inner nets.
def convert(path, scope, out):
    target = scope.split("/")
    stack = []
    duration = scale = None
    nets = pins = 0
    found = False
    with open(path) as file, open(out, "w") as table:
        table.write("kind\tname\trate\tduty\n")
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE"):
                stack.append(plain(text.split(None, 1)[1]) if " " in text else "")
                found |= stack == target
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            if text == "(NET":
                stack.append("(NET")
                continue
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
                continue
            if text.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", text)
                if not match or match.group(2) not in UNITS:
                    fail(f"unparsed timescale in {path}, line {number}: {text}")
                scale = int(match.group(1)) * UNITS[match.group(2)]
                continue
            if not stack:
                if text.startswith("("):
                    continue
                fail(f"unparsed line in {path}, line {number}: {text}")
            if stack[-1] != "(NET":
                fail(f"unparsed line in {path}, line {number}: {text}")
            match = ENTRY.fullmatch(text)
            if not match:
                fail(f"unparsed line in {path}, line {number}: {text}")
            if duration is None or scale is None:
                fail(f"{path} gives no duration and timescale ahead of its first net")
            depth = len(stack) - 1
            if stack[:len(target)] != target or depth > len(target) + 1:
                continue
            fields = dict(FIELD.findall(match.group(2)))
            if "TC" not in fields or "T1" not in fields:
                fail(f"no toggle count or high time in {path}, line {number}: {text}")
            rate = int(fields["TC"]) / (duration * scale)
            duty = int(fields["T1"]) / duration
            name = plain(match.group(1))
            if depth == len(target):
                table.write(f"net\t{name}\t{rate:.6g}\t{duty:.6g}\n")
                nets += 1
            else:
                table.write(f"pin\t{stack[-2]}/{name}\t{rate:.6g}\t{duty:.6g}\n")
                pins += 1
        if stack:
            fail(f"{path} ends inside a scope")
    if not found:
        fail(f"no instance {scope} in {path}")
    print(f"power: {nets} nets and {pins} cell pins of {scope} over {duration * scale * 1e6:.2f} us")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("table")
    parser.add_argument("--scope", default="rcu_tb/dut")
    args = parser.parse_args()
    convert(args.saif, args.scope, args.table)


if __name__ == "__main__":
    main()
