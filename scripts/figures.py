import fcntl
import json
import os

DEFAULT = "build/checks/figures.json"


class Failed(Exception):
    pass


def record(path, figures):
    # Several checks may run at once, so the file is rewritten under a lock.
    # A check that could not run records None, so that no earlier value stands.
    folder = os.path.dirname(path) or "."
    os.makedirs(folder, exist_ok=True)
    with open(path + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        try:
            with open(path) as handle:
                current = json.load(handle)
        except (FileNotFoundError, json.JSONDecodeError):
            current = {}
        current.update(figures)
        with open(path + ".new", "w") as handle:
            json.dump(current, handle, indent=2, sort_keys=True)
            handle.write("\n")
        os.replace(path + ".new", path)


WAIVED = "WAIVED"


def report(results):
    """Prints each result; a result passed as WAIVED counts apart from the rest."""
    for name, passed, detail in results:
        verdict = "WAIVED" if passed == WAIVED else "PASS" if passed else "FAIL"
        print(f"{verdict}  {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    waived = sum(1 for _, passed, _ in results if passed == WAIVED)
    print(f"{len(results) - failed - waived} passed, " + (f"{waived} waived, " if waived else "") + f"{failed} failed")
    return failed == 0
