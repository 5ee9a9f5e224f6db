"""One line per level and check, from sign-off's reports and the own checks' status."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--status", required=True)
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        report = Path(path)
        if not report.exists():
            print(f"{report.parent.name:8} {'signoff':12} MISSING  no report at {report}")
            failed = True
            continue
        data = json.loads(report.read_text())
        level = data["name"]
        for name, check in data["checks"].items():
            status = check["status"].upper()
            items = check.get("items", [])
            passed = sum(item.get("status") == "pass" for item in items)
            print(f"{level:8} {name:12} {status:8} {passed} of {len(items)} items")
        for name in data.get("not_run", []):
            print(f"{level:8} {name:12} NOT RUN")
            failed = True
        print(f"{level:8} {'verdict':12} {data['verdict']}")
        failed |= data["verdict"] != "PASS"

    for line in Path(args.status).read_text().splitlines():
        name, status = line.split()
        print(f"{'own':8} {name:12} {status}")
        failed |= status != "PASS"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
