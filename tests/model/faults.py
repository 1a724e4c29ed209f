# ============================================================================
# faults.py                        Model tests run on faulty model copies
# ============================================================================

import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUT = pathlib.Path(os.environ.get("MODEL_FAULTS_OUT", ROOT / "build" / "model-faults"))

# ============================================================================
# Faults
# ============================================================================

RANGING_NEW = "adjustment = sat_signed(opportunity.ranging_target - level(magnitude), 16)"
RANGING_OLD = "adjustment = sat_signed(opportunity.ranging_target - 2 * level(magnitude), 16)"
CINR_NEW    = "cinr = level(signal) - level(residual)"
CINR_OLD    = "cinr = level(power) - level(residual)"
ID_NEW      = "ID_VERSION      = 0x03"
ID_OLD      = "ID_VERSION      = 0x02"
CLAMP       = "signal = power - residual if power > residual else 0"

RANGING_TESTS = {"test_quiet_opportunity_detects_only_m_above_0",
                 "test_adjustment_follows_level_one_for_one",
                 "test_adjustment_is_target_minus_level",
                 "test_ranging_adjustment_saturates_low"}
CINR_TESTS    = {"test_cinr_of_known_carrier_to_noise",
                 "test_cinr_when_power_at_most_residual",
                 "test_cinr_adjustment_saturates_at_both_ends",
                 "test_cinr_record_keeps_level_of_power"}

# Each fault: a name, its changes (text and new text) and the tests that
# must fail on it, no more and no fewer. The first three restore the rules
# of revision 0x02 one at a time, and the fourth restores all of them.
FAULTS = [
    ("id_revision_0x02", [(ID_NEW, ID_OLD)],
     {"test_id_gives_revision_and_lanes"}),
    ("ranging_double_level", [(RANGING_NEW, RANGING_OLD)],
     RANGING_TESTS),
    ("cinr_from_power", [(CINR_NEW, CINR_OLD)],
     CINR_TESTS),
    ("revision_0x02", [(ID_NEW, ID_OLD), (RANGING_NEW, RANGING_OLD), (CINR_NEW, CINR_OLD)],
     {"test_id_gives_revision_and_lanes"} | RANGING_TESTS | CINR_TESTS),
    ("signal_wrapped", [(CLAMP, "signal = (power - residual) & 0xFFFFFFFF")],
     {"test_cinr_when_power_at_most_residual", "test_cinr_adjustment_saturates_at_both_ends"}),
    ("signal_signed_32", [(CLAMP, "signal = max(0, wrap_signed(power - residual, 32))")],
     {"test_cinr_with_residual_0_is_level_of_power", "test_cinr_record_keeps_level_of_power"}),
    ("power_level_of_signal", [("RECORD_CINR, cinr_record(user, adjustment, cinr, power_level)",
                                  "RECORD_CINR, cinr_record(user, adjustment, cinr, level(signal))")],
     {"test_cinr_when_power_at_most_residual", "test_cinr_record_keeps_level_of_power",
      "test_cinr_of_known_carrier_to_noise"}),
    ("ranging_adjustment_wrapped", [(RANGING_NEW, RANGING_NEW.replace("sat_signed", "wrap_signed"))],
     {"test_ranging_adjustment_saturates_low"}),
    ("cinr_adjustment_wrapped", [("adjustment = sat_signed(target - cinr, 16)",
                                  "adjustment = wrap_signed(target - cinr, 16)")],
     {"test_cinr_adjustment_saturates_at_both_ends"}),
]

# ============================================================================
# Runs
# ============================================================================


def build_copy(name, changes):
    folder = OUT / name
    (folder / "model").mkdir(parents=True)
    (folder / "tests" / "model").mkdir(parents=True)
    text = (ROOT / "model" / "rcu_model.py").read_text()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"faults.py: {name}: the text to replace is not found once: {old}")
        text = text.replace(old, new)
    (folder / "model" / "rcu_model.py").write_text(text)
    shutil.copy(ROOT / "tests" / "model" / "test_model.py", folder / "tests" / "model" / "test_model.py")
    return folder


def failed_tests(folder, name):
    """Names of the failing tests, or None when the run gave no verdict."""
    log = OUT / f"{name}.log"
    try:
        run = subprocess.run([sys.executable, str(folder / "tests" / "model" / "test_model.py")],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        log.write_text("time-out after 600 s\n")
        return None
    log.write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    verdict = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None
    failures = {match.group(1) for match in
                (re.match(r"FAIL (test_\w+): ", line) for line in lines) if match}
    if verdict is None or int(verdict.group(2)) != len(failures):
        return None
    if (run.returncode != 0) != bool(failures):
        return None
    return failures


def main():
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)
    clean = failed_tests(build_copy("unchanged", []), "unchanged")
    problems = 0
    if clean != set():
        print(f"unchanged model: failing tests {sorted(clean) if clean else 'not known'}, "
              f"see {OUT}/unchanged.log")
        problems += 1
    for name, changes, expected in FAULTS:
        failures = failed_tests(build_copy(name, changes), name)
        if failures is None:
            print(f"{name}: no verdict, see {OUT}/{name}.log")
            problems += 1
        elif failures == expected:
            print(f"{name}: {len(failures)} tests fail, as they should: {', '.join(sorted(failures))}")
        else:
            missing = sorted(expected - failures)
            extra = sorted(failures - expected)
            print(f"{name}: tests that pass but should fail {missing}, tests that fail "
                  f"unexpectedly {extra}, see {OUT}/{name}.log")
            problems += 1
    print(f"faults: {len(FAULTS)} faulty copies run, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
