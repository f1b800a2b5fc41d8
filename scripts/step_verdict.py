#!/usr/bin/env python3
"""Verdict of one CI step from its exit status and its log: pass, miss or FAIL."""

import argparse
import re
import sys

FAULT = re.compile(r"^FAULT ([^\s:]+): \S")
FAULT_LIKE = re.compile(r"^FAULT\b")
END = re.compile(r"^END (.+): ([0-9]+) failed$")
MAKE_ERROR = re.compile(r"^make(\[[0-9]+\])?: \*\*\* \[")


def pending_keys(path):
    keys = set()
    with open(path) as listing:
        for line in listing:
            fields = line.split(None, 1)
            if fields:
                keys.add(fields[0])
    return keys


def judge(status, lines, listed):
    if status == 0:
        return "pass", []
    # a check exits 1 on its failures and make exits 2; any other status is
    # a crash, a signal or a time-out
    if status not in (1, 2):
        return "FAIL", ["exit %d" % status]

    keys = []
    unparsed = []
    ends = []
    make_errors = 0
    for line in lines:
        line = line.rstrip("\n")
        match = FAULT.match(line)
        if match:
            keys.append(match.group(1))
        elif FAULT_LIKE.match(line):
            unparsed.append(line)
        match = END.match(line)
        if match:
            ends.append(int(match.group(2)))
        if MAKE_ERROR.match(line):
            make_errors += 1

    if unparsed:
        return "FAIL", ["unparsed failure line: %s" % unparsed[0]]
    if not keys:
        return "FAIL", ["exit %d with no failure line" % status]
    unlisted = sorted(set(key for key in keys if key not in listed))
    if unlisted:
        return "FAIL", ["not on the pending list: %s" % ", ".join(unlisted)]
    reported = sum(ends)
    if reported != len(keys):
        return "FAIL", ["%d failures counted by the checks that ended, %d failure lines" % (reported, len(keys))]
    # a check run through make fails its recipe, one make error for each
    failed_checks = sum(1 for count in ends if count)
    if make_errors and make_errors != failed_checks:
        return "FAIL", ["%d make errors against %d failed checks" % (make_errors, failed_checks)]
    return "miss", sorted(set(keys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("status", type=int, help="exit status of the step")
    parser.add_argument("log", help="the step's log")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list")
    arguments = parser.parse_args()

    listed = pending_keys(arguments.pending)
    with open(arguments.log, errors="replace") as log:
        verdict, details = judge(arguments.status, log.readlines(), listed)
    print(" ".join([verdict] + details))


if __name__ == "__main__":
    sys.exit(main())
