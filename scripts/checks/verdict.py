import os
import sys


class CheckError(Exception):
    pass


def finish(name, passed, figure, lines, out):
    """Print the verdict with its figure, keep the result and exit non-zero on a failure."""
    verdict = f"{name}: {'PASS' if passed else 'FAIL'} {figure}"
    text = "\n".join(lines + [verdict]) + "\n"
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as result:
            result.write(text)
    sys.stdout.write(text)
    sys.exit(0 if passed else 1)


def run(name, body, out):
    """Run a check; a check that cannot run fails with the reason."""
    try:
        passed, figure, lines = body()
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        finish(name, False, f"(cannot run: {error})", [], out)
    finish(name, passed, figure, lines, out)
