#!/usr/bin/env python3
"""Count the verdicts of the levels' whole sign-off runs and of the view checks."""

import json
import re
import sys
from collections import Counter
from pathlib import Path


def main():
    build = Path(sys.argv[1])
    levels = sys.argv[2:]
    verdicts = Counter()
    for level in levels:
        report = build / "signoff" / level / "report.json"
        try:
            verdict = json.loads(report.read_text())["verdict"]
        except (OSError, ValueError, KeyError):
            verdict = "NO REPORT"
        print(f"{level}: SIGNOFF {verdict}")
        verdicts[f"SIGNOFF {verdict}"] += 1
    for log in sorted((build / "views_check").glob("*.log")):
        found = re.findall(r"^VIEWS CHECK (PASS|OPEN|FAIL)\b", log.read_text(), re.M)
        verdicts[f"VIEWS CHECK {found[-1] if found else 'UNREAD'}"] += 1
    order = ["SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF FAIL", "SIGNOFF ERROR", "SIGNOFF NO REPORT",
             "VIEWS CHECK PASS", "VIEWS CHECK OPEN", "VIEWS CHECK FAIL", "VIEWS CHECK UNREAD"]
    print(", ".join(f"{verdicts[name]} {name}" for name in order + sorted(set(verdicts) - set(order)) if verdicts[name]))


if __name__ == "__main__":
    main()
