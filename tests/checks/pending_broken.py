#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pending_broken.py    Damaged inputs that the pending comparison must fail
# ----------------------------------------------------------------------

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Two parts as the benches report them: one case of alpha fails
LOGS = {
    "alpha": ("CASE PASS first: 12 beats\nCASE FAIL second: beat 3 differs\nCASES 2 run, 1 failed\n", 1),
    "beta":  ("CASE PASS only\nCASES 1 run, 0 failed\n", 0),
}
PENDING = "row_alpha   second case of alpha fails\n"
COVERS  = "row_alpha   alpha/second\n"

# Name, change to the clean set, and the line the comparison must print
DAMAGES = [
    ("clean", {}, "PENDING CASES PASS"),
    ("row_missing", {"pending": "# no rows\n"},
     "FAIL alpha/second fails and no pending row covers it"),
    ("row_passes", {"pending": PENDING + "row_beta    beta passes now\n",
                    "covers": COVERS + "row_beta    beta/only\n"},
     "FAIL row row_beta: beta/only passes or did not run"),
    ("crash", {"alpha": ("CASE PASS first: 12 beats\nTraceback (most recent call last):\n", 1)},
     "FAIL alpha cannot run: no CASES line"),
    ("no_log", {"beta": None}, "FAIL beta cannot run"),
    ("exit_only", {"beta": ("CASE PASS only\nCASES 1 run, 0 failed\n", 2)},
     "FAIL beta: exit 2 with 0 failing cases"),
    ("short_count", {"alpha": ("CASE FAIL second\nCASES 2 run, 1 failed\n", 1)},
     "FAIL alpha: CASES line says 2 run and 1 failed, the log has 1 and 1"),
    ("stale_cover", {"covers": COVERS + "row_gone    beta/only\n"},
     "FAIL row row_gone of the case list is not in the pending list"),
]


def write(path, text):
    with open(path, "w") as sink:
        sink.write(text)


def main():
    folder = sys.argv[1]
    failures = 0
    for name, change, expected in DAMAGES:
        work = os.path.join(folder, name)
        os.makedirs(work, exist_ok=True)
        for part, clean in LOGS.items():
            entry = change.get(part, clean)
            if entry is not None:
                write(os.path.join(work, part + ".log"), entry[0])
                write(os.path.join(work, part + ".status"), f"{entry[1]} 0.1\n")
        write(os.path.join(work, "pending"), change.get("pending", PENDING))
        write(os.path.join(work, "covers"), change.get("covers", COVERS))

        result = subprocess.run([sys.executable, os.path.join(HERE, "pending_cases.py"),
                                 "--pending", os.path.join(work, "pending"),
                                 "--cases", os.path.join(work, "covers"),
                                 "--logs", work, *LOGS],
                                capture_output=True, text=True)
        write(os.path.join(work, "result.log"), result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        seen = any(line.startswith(expected) for line in lines)
        right = seen and (result.returncode == 0) == (name == "clean")
        failures += not right
        print(f"{name:12s} exit {result.returncode}  {'as required' if right else 'WRONG'}:"
              f" {expected if seen else lines[-1] if lines else 'no output'}")

    print(f"PENDING BROKEN {'FAIL' if failures else 'PASS'}: {len(DAMAGES) - failures} of"
          f" {len(DAMAGES)} inputs judged as required")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
