# Outcome count of a fault test


class Tally:
    """Print each case's outcome and count the passes and failures."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def note(self, ok, text):
        self.passed += ok
        self.failed += not ok
        print(f"{'ok' if ok else 'not ok'}: {text}", flush=True)

    def finish(self):
        """Print the totals and return the exit code."""
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0
