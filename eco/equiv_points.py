"""Reads an equivalence report that must fail, and checks that it fails at exactly the listed registers."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the equivalence run")
    parser.add_argument("--expect", required=True, help="file with the registers that must differ, one a line")
    args = parser.parse_args()

    with open(args.expect) as handle:
        expected = {line.strip() for line in handle if line.strip()}
    if not expected:
        raise ValueError(f"{args.expect} names no register")
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    if verdict != "NOT-EQUIVALENT":
        print(f"ERROR: verdict {verdict}, where the designs must differ")
        return 1
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if failing is None:
        raise ValueError(f"{args.report} lists no failing points")
    if diagnosis.get("undecided"):
        print(f"ERROR: {diagnosis['undecided']} points undecided")
        return 1
    points = sorted({item["golden"] for item in failing})
    found = {point.rsplit(":", 1)[0] for point in points}
    for point in points:
        print(f"differs: {point}")
    problems = [f"{name} differs and is not listed" for name in sorted(found - expected)]
    problems += [f"{name} is listed and does not differ" for name in sorted(expected - found)]
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        print("FAIL")
        return 1
    print(f"{len(points)} points of {len(found)} registers differ, exactly those listed")
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"ERROR: {error}")
        print("FAIL")
        sys.exit(1)
