"""Verdict and figures of a sign-off check"""

import contextlib
import json
import os
import sys
import traceback


class Check:
    def __init__(self, name, title, path):
        self.title = title
        self.path = path
        self.figures = {"check": name}

    def write(self):
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path, "w") as file:
            json.dump(self.figures, file, indent=2)
            file.write("\n")

    def fail(self, text):
        """End a check that cannot run."""
        self.figures["error"] = text
        self.figures["verdict"] = "FAIL"
        self.write()
        print(f"FAIL {self.title}: {text}")
        sys.exit(1)

    def finish(self, misses, summary):
        """End a check that ran, failing on any miss."""
        self.figures["misses"] = misses
        self.figures["verdict"] = "FAIL" if misses else "PASS"
        self.write()
        detail = f"; {'; '.join(misses[:6])}" if misses else ""
        more = f" and {len(misses) - 6} more" if len(misses) > 6 else ""
        print(f"{self.figures['verdict']} {self.title}: {summary}{detail}{more}")
        sys.exit(1 if misses else 0)

    @contextlib.contextmanager
    def guarded(self):
        """Turn a crash into a failed check."""
        try:
            yield
        except (SystemExit, KeyboardInterrupt):
            raise
        except Exception as error:
            traceback.print_exc()
            self.fail(f"crashed: {type(error).__name__}: {error}")


def flat_parser():
    """Command line of a check that reads the flat timing sessions."""
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--flat-json", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--json", required=True)
    return parser


def load_flat(args, check):
    """Figures of the flat timing run, or a failure when it did not finish."""
    if not os.path.isfile(args.flat_json):
        check.fail(f"missing {args.flat_json}: run the flat timing check first")
    flat = json.load(open(args.flat_json))
    if "error" in flat or "sessions" not in flat:
        check.fail(f"the flat timing run did not finish: {flat.get('error', 'no sessions')}")
    check.figures["inputs"] = flat["inputs"]
    return flat
