#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_refusals.py  Bad microcode sources that the assembler must refuse
# ----------------------------------------------------------------------------

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ASSEMBLER = HERE.parent / "asm.py"


def check(source):
    """Each '; expect:' line of a source names one error the assembler must
    report, and it must report no other. A source that expects nothing must
    be accepted."""
    expected = [line.split(":", 1)[1].strip() for line in source.read_text().splitlines()
                if line.startswith("; expect:")]
    if not expected:
        return "names no expected error"
    with tempfile.TemporaryDirectory() as folder:
        run = subprocess.run([sys.executable, str(ASSEMBLER), str(source), "-o", folder],
                             capture_output=True, text=True)
        written = sorted(path.name for path in Path(folder).iterdir())
    errors = [line for line in run.stderr.splitlines() if ": error: " in line]
    if expected == ["nothing"]:
        if run.returncode != 0 or errors:
            return "was refused: " + "; ".join(errors or run.stderr.strip().splitlines()[-1:])
        return None
    if run.returncode == 0:
        return "was accepted"
    if written:
        return "was refused but left " + ", ".join(written)
    if len(errors) != len(run.stderr.splitlines()):
        return "stopped with other output: " + run.stderr.strip().splitlines()[-1]
    missing = [text for text in expected if not any(text in error for error in errors)]
    if missing:
        return "did not report: " + "; ".join(missing)
    if len(errors) != len(expected):
        return "reported more than expected: " + "; ".join(errors)
    return None


def main():
    sources = sorted(HERE.glob("*.uc"))
    passed = 0
    failed = 0
    for source in sources:
        problem = check(source)
        if problem is None:
            passed += 1
            print(f"PASS {source.name}")
        else:
            failed += 1
            print(f"FAIL {source.name}: {problem}")
    print(f"{passed} passed, {failed} failed")
    return 0 if sources and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
