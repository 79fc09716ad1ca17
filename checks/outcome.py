"""Items of a check, judged against the open rows of signoff/pending."""

import fnmatch
import sys
from pathlib import Path


class Outcome:
    def __init__(self, check, level, pending=None):
        self.check, self.level = check, level
        self.items = []
        self.rows = {}
        if pending:
            try:
                lines = Path(pending).read_text().splitlines()
            except OSError as error:
                self.items.append((f"{check}/{level}/pending", False, f"can't read {pending}: {error}"))
                lines = []
            for line in lines:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    self.rows[words[0]] = words[1] if len(words) > 1 else ""

    def item(self, name, passed, text):
        self.items.append((f"{self.check}/{self.level}/{name}", bool(passed), text))

    def cannot(self, name, text):
        """A measurement that could not be made fails."""
        self.item(name, False, f"not measured: {text}")

    def finish(self):
        failed = 0
        own = {key: reason for key, reason in self.rows.items() if key.startswith(f"{self.check}/{self.level}/")}
        for key, passed, text in self.items:
            listed = [row for row in own if fnmatch.fnmatchcase(key, row)]
            if passed:
                print(f"PASS {key}: {text}")
            elif listed and not text.startswith("not measured"):
                print(f"OPEN {key}: {text} (pending: {own[listed[0]]})")
            else:
                print(f"FAIL {key}: {text}")
                failed += 1
        for row in own:
            if not any(fnmatch.fnmatchcase(key, row) and not passed for key, passed, _ in self.items):
                print(f"FAIL {row}: the pending row covers nothing that fails, so it must be removed")
                failed += 1
        verdict = "FAIL" if failed else "PASS"
        print(f"{self.check} {self.level}: {verdict}, {len(self.items)} items, {failed} failing")
        return 1 if failed else 0


def run(main):
    """Runs a check's main(), turning an unreadable input into a failure."""
    from layout_files import ReadError

    try:
        sys.exit(main())
    except ReadError as error:
        print(f"FAIL: {error}")
        sys.exit(2)
