"""One PASS or FAIL line per check, and a failure for every check that cannot run."""
import sys
import traceback


class CannotRun(Exception):
    pass


def finish(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    sys.exit(0 if passed else 1)


def run(name, main):
    """Runs main(), which returns (passed, figure). Any error is a FAIL."""
    try:
        passed, figure = main()
    except SystemExit:
        raise
    except CannotRun as error:
        finish(name, False, f"cannot run ({error})")
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        finish(name, False, f"cannot run ({type(error).__name__}: {error})")
    finish(name, passed, figure)
