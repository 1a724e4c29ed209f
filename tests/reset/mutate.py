#!/usr/bin/env python3
# ============================================================================
# mutate.py                        Mutated copies of the reset pipeline
# ============================================================================

import argparse
import pathlib
import sys

# Each change replaces one line of rcu_reset_sync.sv. The copy's module is
# renamed, so that it can stand beside the original.
CHANGES = {
    # Sign-off mutant 19: rst_n held at 1 in the bypass of the first stage
    "mutant_19": (
        "  assign rst_early_n = test_mode ? rst_n : stage_early;\n",
        "  assign rst_early_n = test_mode ? 1'b1 : stage_early;\n",
    ),

    # Bad input: the first stage never samples a reset
    "early_held": (
        "    stage_early <= rst_n;\n",
        "    stage_early <= 1'b1;\n",
    ),

    # Bad input: the clear taken from the first stage, one edge early
    "clear_early": (
        "  assign clear_n     = test_mode ? rst_n : stage_clear;\n",
        "  assign clear_n     = test_mode ? rst_n : stage_early;\n",
    ),
}


def mutate(text, old, new):
    if text.count(old) != 1:
        sys.exit("mutate.py: the line to replace is not found once in rcu_reset_sync.sv")
    text = text.replace(old, new)

    header = "module rcu_reset_sync ("
    if text.count(header) != 1:
        sys.exit("mutate.py: the module header is not found once")
    return text.replace(header, "module rcu_reset_sync_mutant (")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    old, new = CHANGES[args.change]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(mutate(text, old, new))


if __name__ == "__main__":
    main()
