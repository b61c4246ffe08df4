import argparse
import re
import sys

STATUS_READ = re.compile(r"read \d+ of 0010 returned ([0-9a-f]{8}), expected ([0-9a-f]{8}) ")
STATUS_NAMED = re.compile(r"register 0010 reads ([0-9a-f]{8}) resp 0, expected ([0-9a-f]{8}) under mask ([0-9a-f]{8})$")
REVISION_ACCESS = re.compile(r"(read \d+ of|write \d+ to|write to) 0024(: | with strobes [01]{4}: )resp 2, expected OKAY$")
REVISION_NAMED = re.compile(r"register 0024 reads 00000000 resp 2, expected 00000104 under mask ffffffff$")
SUMMARY = re.compile(r"^test (\S+): \d+ edges, .* (\d+) errors$")
ERROR = re.compile(r"^ERROR: [^ ]+ \[edge \d+\] (.*)$")
DEC_PARTIAL = 0x20


def classify(message):
    """The new rule that an error line shows missing, or None."""
    match = STATUS_READ.search(message)
    if match and int(match.group(1), 16) ^ int(match.group(2), 16) == DEC_PARTIAL:
        return "DEC_PARTIAL"
    match = STATUS_NAMED.search(message)
    if match:
        difference = (int(match.group(1), 16) ^ int(match.group(2), 16)) & int(match.group(3), 16)
        if difference == DEC_PARTIAL:
            return "DEC_PARTIAL"
    if REVISION_ACCESS.search(message) or REVISION_NAMED.search(message):
        return "REVISION"
    return None


def judge(log_path, status_path):
    """Return (problems, counts by rule) of one run."""
    problems = []
    counts = {"DEC_PARTIAL": 0, "REVISION": 0}
    try:
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        with open(status_path) as handle:
            status = handle.read().strip()
    except OSError as error:
        return [f"cannot read {error.filename}"], counts
    if status != "1":
        problems.append(f"simulator exit status {status or 'missing'}, expected 1")
    if not lines or lines[-1] != "BENCH FAIL":
        problems.append("the run did not end with BENCH FAIL")
    if any(line.startswith("watchdog:") for line in lines):
        problems.append("the watchdog stopped the run")
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    errors = [ERROR.match(line).group(1) for line in lines if ERROR.match(line)]
    if len(summary) != 1:
        problems.append("no summary line of the test")
    elif int(summary[0].group(2)) != len(errors):
        problems.append(f"{summary[0].group(2)} errors counted, {len(errors)} printed")
    for message in errors:
        rule = classify(message)
        if rule is None:
            problems.append(f"unexpected error: {message}")
        else:
            counts[rule] += 1
    if not errors:
        problems.append("no error at all")
    return problems, counts


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Judge the new bench runs of release 1.4 on release 1.3's RTL, where every error must "
                    "come from STATUS[5] or from an access to 0x0024.")
    parser.add_argument("runs", nargs="+", help="LOG=STATUS pairs: a run's log and the file with its exit status")
    arguments = parser.parse_args(argv)

    failed = False
    totals = {"DEC_PARTIAL": 0, "REVISION": 0}
    for pair in arguments.runs:
        log_path, _, status_path = pair.partition("=")
        problems, counts = judge(log_path, status_path)
        for rule, count in counts.items():
            totals[rule] += count
        verdict = "FAIL" if problems else "as expected"
        print(f"{log_path}: {counts['DEC_PARTIAL']} STATUS reads differ in bit 5 alone, "
              f"{counts['REVISION']} accesses to 0x0024 answered SLVERR; {verdict}")
        for problem in problems[:10]:
            print(f"  {problem}")
        failed = failed or bool(problems)
    for rule, count in totals.items():
        if count == 0:
            print(f"no run failed on {rule}")
            failed = True
    if failed:
        print("NEW CASES ON RELEASE 1.3: FAIL")
        return 1
    print("NEW CASES ON RELEASE 1.3: every run fails, on DEC_PARTIAL and REVISION alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
