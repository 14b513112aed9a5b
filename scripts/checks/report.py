# Check verdicts

import os
import sys
import time


class Check:
    """Prints progress, inputs and verdicts in one format for every check."""

    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.judged = 0

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    # Stop on an input that is missing or unreadable
    # A check that cannot run must never pass, so this exits with 2.
    def stop(self, text):
        print(f"FAIL {self.name}: {text}", flush=True)
        print(f"{self.name}: FAIL, the check could not run", flush=True)
        sys.exit(2)

    def inputs(self, *paths):
        for path in paths:
            if not os.path.isfile(path):
                self.stop(f"input {path} is missing")
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
            print(f"{self.name}: input {path} ({os.path.getsize(path)} bytes, {stamp})", flush=True)

    def item(self, label, passed, figure, limit):
        self.judged += 1
        if not passed:
            self.failed += 1
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {label}: {figure}, limit {limit}", flush=True)

    def finish(self):
        if self.judged == 0:
            self.stop("nothing was judged")
        if self.failed:
            print(f"{self.name}: FAIL, {self.failed} of {self.judged} items", flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS, {self.judged} items", flush=True)
        sys.exit(0)
