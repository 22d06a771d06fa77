#!/usr/bin/env python3
# ------------------------------------------------------------------
# proof_summary.py    Judge and summarize an eqcheck report
# ------------------------------------------------------------------
"""Print the verdict and compare point counts of an eqcheck report, and
exit 1 unless every compare point was proved.

A pass needs exit code 0, the verdict EQUIVALENT, a certificate that the
checker replayed, every comparable point compared, and no point open,
broken, skipped or found on one side only. With --expect-difference the
report must instead show a difference that was found and refuted, as a
planted fault must, and any other end (no answer, refused input, crash)
fails. --golden names the reference in the counts, the RTL by default.
"""

import argparse
import json
import sys


def fail(message):
    print(f"proof: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--expect-difference", action="store_true")
    parser.add_argument("--golden", default="RTL", help="what the reference was written from")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        code = report["exit_code"]
        comparison = report["comparison"]
        designs = {design["role"]: design for design in report["designs"]}
        golden = designs["golden"]["compare_points"]
        candidate = designs["candidate"]["compare_points"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.report} cannot be read: {error!r}")

    print(f"proof: {verdict}, exit {code}, {wall:.1f} s wall")

    if args.expect_difference:
        if code != 1 or verdict != "NOT-EQUIVALENT" or comparison.get("differences_found", 0) < 1:
            fail(f"expected a difference, got {verdict} (exit {code}) {report.get('why', '')}")
        print(f"proof: difference found as expected: {report.get('why', '')}")
        return

    compared = comparison["compare_points_compared"]
    comparable = comparison["compare_points_comparable"]
    print(f"proof: {compared} of {comparable} compare points compared "
          f"({golden['top_outputs']} outputs, {golden['other']} macro pins, "
          f"{golden['sequential_inputs']} register inputs of the {args.golden}), "
          f"{candidate['collected']} points collected in the netlist")
    print(f"proof: claim: {report.get('claim', '')}")

    problems = []
    if code != 0 or verdict != "EQUIVALENT" or report.get("end") != "pass":
        problems.append(f"verdict {verdict}, exit {code}: {report.get('why', '')}")
    if "accepted the certificate" not in report.get("claim", ""):
        problems.append("no certificate was replayed")
    if compared == 0 or compared != comparable:
        problems.append(f"{compared} of {comparable} points compared")
    if comparison.get("differences_found", 0):
        problems.append(f"{comparison['differences_found']} differences")
    for role, points in ((args.golden, golden), ("netlist", candidate)):
        for key in ("open", "agreed_open", "broken", "one_sided"):
            if points[key]:
                problems.append(f"{points[key]} points {key} in the {role}")
        skipped = sum(points["skipped"].values())
        if skipped:
            problems.append(f"{skipped} points skipped in the {role}: {points['skipped']}")
    if problems:
        fail("; ".join(problems))
    print(f"proof: PASS all {compared} compare points proved")


if __name__ == "__main__":
    main()
