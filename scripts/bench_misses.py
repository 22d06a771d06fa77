#!/usr/bin/env python3
# ------------------------------------------------------------------
# bench_misses.py    Listed misses of the testbench, judged
# ------------------------------------------------------------------
"""Lists and judges the testbench runs that stand as listed misses.

bench_misses.py runs LIST --lanes six|eight
    prints the plusargs of each run that LIST gives for that lane count.
bench_misses.py judge LIST --lanes six|eight --logs DIR [--pending FILE]
    judges DIR/run1.log, DIR/run2.log, ... in the same order.
bench_misses.py --self-test
    judges the cases in tests/cases/bench_misses and expects each verdict.

A run is a listed miss when it ends BENCH FAIL, every failed check is a
rate check against its limit, every test of the run matched all its
output beats, and its pending item stands in signoff/pending. A run
that passes, crashes, fails any other check or names no pending item
fails the judgement, so the list is kept true."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_COUNTS = ("six", "eight")
RATE_CHECK = re.compile(r"CHECK FAILED: (\w+): [0-9.]+ cycles per (group|event) .*, limit [0-9.]+( \(.*\))?$")
COUNTED    = re.compile(r" over (\d+) of (\d+) groups ")
FAILED = re.compile(r"CHECK FAILED: (.*)$")


class ListError(Exception):
    pass


# ==================================================================
# The list
# ==================================================================
def read_list(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if len(words) < 3 or words[0] not in LANE_COUNTS + ("both",) or not words[2].startswith("+test="):
            raise ListError("%s:%d: expected LEVELS PENDING_ITEM +test=... , read '%s'" % (path, number, text))
        entries.append((words[0], words[1], " ".join(words[2:])))
    return entries


def select(entries, lanes):
    return [entry for entry in entries if entry[0] in (lanes, "both")]


def tests_of(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


def pending_items(path):
    items = set()
    for line in open(path):
        words = line.split()
        if words:
            items.add(words[0])
    return items


# ==================================================================
# One run
# ==================================================================
def judge_run(plusargs, item, log_path, items):
    if item not in items:
        return False, "names %s, which signoff/pending does not hold" % item
    if not os.path.exists(log_path):
        return False, "no log %s" % log_path
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
    if not lines:
        return False, "empty log"
    last = lines[-1].strip()
    if last == "BENCH PASS":
        return False, "now passes; take it off the list and the item off signoff/pending"
    if last != "BENCH FAIL":
        return False, "did not end with a bench verdict (last line '%s')" % last[:80]
    rate = []
    for line in lines:
        match = FAILED.search(line)
        if not match:
            continue
        if not RATE_CHECK.search(line):
            return False, "failed a check that is not a rate check: %s" % match.group(1)[:160]
        counted = COUNTED.search(line)
        if counted and counted.group(1) != counted.group(2):
            return False, "measured %s of %s groups: %s" % (counted.group(1), counted.group(2), match.group(1)[:160])
        rate.append(match.group(1))
    if not rate:
        return False, "ended BENCH FAIL with no failed check"
    for test in tests_of(plusargs):
        if not any(re.search(r"check ok: %s: all \d+ output beats matched" % re.escape(test), line) for line in lines):
            return False, "test %s did not match all its output beats" % test
    return True, "; ".join(rate)


def judge(entries, log_dir, items):
    passed = True
    for index, (_, item, plusargs) in enumerate(entries, 1):
        good, detail = judge_run(plusargs, item, os.path.join(log_dir, "run%d.log" % index), items)
        print("%s %s (%s): %s" % ("LISTED MISS" if good else "FAIL", plusargs, item, detail))
        passed = passed and good
    if not entries:
        print("FAIL no runs listed for this lane count")
        passed = False
    print("BENCH MISSES %s: %d runs" % ("PASS" if passed else "FAIL", len(entries)))
    return passed


# ==================================================================
# Self-test
# ==================================================================
def self_test():
    case_dir = os.path.join(ROOT, "tests", "cases", "bench_misses")
    entries = read_list(os.path.join(case_dir, "misses.txt"))
    items = pending_items(os.path.join(case_dir, "pending"))
    expected = [line.split() for line in open(os.path.join(case_dir, "expected.txt")) if line.strip()]
    if len(expected) != len(entries):
        print("FAIL self-test: %d cases, %d verdicts expected" % (len(entries), len(expected)))
        return False
    passed = True
    for index, ((_, item, plusargs), (name, verdict)) in enumerate(zip(entries, expected), 1):
        good, detail = judge_run(plusargs, item, os.path.join(case_dir, "run%d.log" % index), items)
        ok = (verdict == "miss") == good
        print("%s case %s: judged %s (%s)" % ("pass" if ok else "FAIL", name, "miss" if good else "fail", detail[:100]))
        passed = passed and ok
    try:
        read_list(os.path.join(case_dir, "bad_list.txt"))
        print("FAIL case bad_list: a malformed line was read")
        passed = False
    except ListError as error:
        print("pass case bad_list: %s" % error)
    print("BENCH MISSES SELF-TEST %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="List and judge the listed misses of the testbench.")
    parser.add_argument("action", nargs="?", choices=("runs", "judge"))
    parser.add_argument("list", nargs="?")
    parser.add_argument("--lanes", choices=LANE_COUNTS)
    parser.add_argument("--logs")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test() else 1
        if not args.action or not args.list or not args.lanes:
            parser.error("give runs or judge, the list and --lanes")
        entries = select(read_list(args.list), args.lanes)
        if args.action == "runs":
            for _, _, plusargs in entries:
                print(plusargs)
            return 0 if entries else 1
        if not args.logs:
            parser.error("judge needs --logs")
        return 0 if judge(entries, args.logs, pending_items(args.pending)) else 1
    except (OSError, ListError) as error:
        print("FAIL %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
