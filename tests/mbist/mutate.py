#!/usr/bin/env python3
# ============================================================================
# mutate.py                        Mutated copies of the self-test controller
# ============================================================================

import argparse
import pathlib
import sys

# Each change replaces one line in the branch between an anchor and its end.
# The copy's module is renamed, so that it can stand beside the original.
CHANGES = {
    # Sign-off mutant 22: test_start stuck at 0 in operation_element's
    # condition, so a start loads element instead of 0
    "mutant_22": (
        "      // Operation as the launch registers take it at the next edge\n"
        "      if (test_start) begin\n",
        "      end else begin\n",
        "        operation_element <= 4'd0;\n",
        "        operation_element <= element;\n",
    ),

    # Bad input: a start loads element into the recorded element as well,
    # which MBIST_FAIL_AT shows at once
    "record_element": (
        "    end else if (test_start) begin\n"
        "      running        <= 1'b1;\n",
        "    end else begin\n",
        "      record_element <= '0;\n",
        "      record_element <= element;\n",
    ),
}


def released(text):
    """The text of the released configurations: the branches of the
    one-table derivative's define taken out, as the RTL reads without it."""
    lines = []
    stack = []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        word = line.split()
        directive = word[0] if word else ""
        if directive in ("`ifdef", "`ifndef"):
            if len(word) != 2 or word[1] != "RCU_CT512":
                sys.exit(f"mutate.py: line {number}: a condition other than RCU_CT512")
            stack.append(directive == "`ifndef")
            continue
        if directive == "`else":
            if not stack:
                sys.exit(f"mutate.py: line {number}: `else without a condition")
            stack[-1] = not stack[-1]
            continue
        if directive == "`endif":
            if not stack:
                sys.exit(f"mutate.py: line {number}: `endif without a condition")
            stack.pop()
            continue
        if all(stack):
            lines.append(line)
    if stack:
        sys.exit("mutate.py: a condition is not closed")
    return "".join(lines)


def mutate(text, anchor, branch_end, old, new):
    if text.count(anchor) != 1:
        sys.exit("mutate.py: the anchor is not found once in rcu_mbist.sv")
    start = text.index(anchor) + len(anchor)
    end = text.index(branch_end, start)
    block = text[start:end]
    if block.count(old) != 1:
        sys.exit("mutate.py: the line to replace is not found once below the anchor")
    text = text[:start] + block.replace(old, new) + text[end:]

    header = "module rcu_mbist ("
    if text.count(header) != 1:
        sys.exit("mutate.py: the module header is not found once")
    return text.replace(header, "module rcu_mbist_mutant (")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = released(pathlib.Path(args.source).read_text())
    anchor, branch_end, old, new = CHANGES[args.change]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(mutate(text, anchor, branch_end, old, new))


if __name__ == "__main__":
    main()
