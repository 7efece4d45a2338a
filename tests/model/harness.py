import importlib
import sys
import traceback
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parents[2] / "model"
if str(MODEL_DIR) not in sys.path:
    sys.path.insert(0, str(MODEL_DIR))


def run_tests(namespace):
    passed = 0
    failed = 0
    for name, function in sorted(namespace.items()):
        if not name.startswith("test_") or not callable(function):
            continue
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    return passed, failed


def report(passed, failed):
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def main():
    here = Path(__file__).resolve().parent
    sys.path.insert(0, str(here))
    passed = 0
    failed = 0
    for path in sorted(here.glob("test_*.py")):
        module = importlib.import_module(path.stem)
        file_passed, file_failed = run_tests(vars(module))
        passed += file_passed
        failed += file_failed
    return report(passed, failed)


if __name__ == "__main__":
    sys.exit(main())
