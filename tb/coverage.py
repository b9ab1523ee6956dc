#!/usr/bin/env python3
"""Line coverage of the RTL by the CI sets of both variants together and of each alone."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run_set(variant, folder, jobs):
    """Run one variant's CI set with coverage into its own folder."""
    folder.mkdir(parents=True, exist_ok=True)

    # Data left from an earlier run must not stand in for a scenario that stops early
    for old in folder.glob("*/coverage.dat"):
        old.unlink()

    command = [sys.executable, "tb/run_tests.py", "--set", "ci", "--coverage", "--variant", variant,
               "--build-dir", str(folder), "--jobs", str(jobs)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)


def read_set(variant, folder):
    """Scenarios that passed and failed in the last run, and what kept any of them from counting."""
    log = folder / "run.log"
    output = log.read_text() if log.exists() else ""
    passed = re.findall(r"^PASS (\S+) \(", output, re.M)
    failed = re.findall(r"^FAIL (\S+) \(", output, re.M)
    problems = []
    if re.search(r"^build failed", output, re.M) or not (passed or failed):
        problems.append(f"variant {variant}: the coverage build or the test selection failed, see {log}")
    for name in passed + failed:
        if not (folder / name / "coverage.dat").exists():
            reason = re.search(rf"^FAIL {re.escape(name)} .*\n    (.*)", output, re.M)
            problems.append(f"variant {variant}: {name} wrote no coverage data"
                            + (f" ({reason.group(1).strip()})" if reason else ""))
    return passed, failed, problems


def line_hits(folder, names, label):
    """Hit count of every RTL line over the coverage data of the named scenarios."""
    data = [str(folder / name / "coverage.dat") for name in names
            if (folder / name / "coverage.dat").exists()]
    if not data:
        return {}
    info = folder / f"{label}.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + data, check=True,
                   capture_output=True)
    hits = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = Path(line[3:]).resolve()
        elif line.startswith("DA:") and current is not None and current.is_relative_to(ROOT / "rtl"):
            number, count = line[3:].split(",")[:2]
            key = (str(current.relative_to(ROOT)), int(number))
            hits[key] = max(hits.get(key, 0), int(count))
    return hits


def merged(*tables):
    result = {}
    for table in tables:
        for key, count in table.items():
            result[key] = max(result.get(key, 0), count)
    return result


def figure(hits):
    covered = sum(1 for count in hits.values() if count > 0)
    return covered, len(hits), 100.0 * covered / max(len(hits), 1)


def per_file(hits):
    files = {}
    for (name, _), count in hits.items():
        covered, total = files.get(name, (0, 0))
        files[name] = (covered + (count > 0), total + 1)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "coverage",
                        help="work folder, with one subfolder per variant")
    parser.add_argument("--min", type=float, default=90.0, help="least combined line coverage, %%")
    parser.add_argument("--no-run", action="store_true",
                        help="report on the data of the last run without running anything")
    options = parser.parse_args()

    build = options.build_dir.resolve()
    problems = []
    tables = {}
    passing = {}
    for variant in ("A", "B"):
        folder = build / variant.lower()
        if not options.no_run:
            run_set(variant, folder, options.jobs)
        passed, failed, found = read_set(variant, folder)
        problems += found
        print(f"variant {variant}: {len(passed)} scenarios passed, {len(failed)} failed"
              + (f" ({' '.join(sorted(failed))})" if failed else ""))
        tables[variant] = line_hits(folder, passed + failed, "all")
        passing[variant] = line_hits(folder, passed, "passing")

    combined = merged(tables["A"], tables["B"])
    files = {variant: per_file(tables[variant]) for variant in tables}
    print()
    print(f"{'A':>15} {'B':>15} {'both':>15}  file")
    for name, (covered, total) in sorted(per_file(combined).items()):
        cells = []
        for variant in ("A", "B"):
            hit, lines = files[variant].get(name, (0, 0))
            cells.append(f"{hit:5d}/{lines:<5d}" + (f"{100.0 * hit / lines:4.0f}%" if lines else "     "))
        cells.append(f"{covered:5d}/{total:<5d}{100.0 * covered / total:4.0f}%")
        print(f"{' '.join(cells)}  {name}")
    print()

    for variant in ("A", "B"):
        covered, total, percent = figure(tables[variant])
        print(f"line coverage of variant {variant}'s RTL by its CI set: {percent:.1f} % "
              f"({covered} of {total} lines)")
    covered, total, percent = figure(combined)
    alone, _, alone_percent = figure(merged(passing["A"], passing["B"]))
    print(f"line coverage of rtl/ by both CI sets: {percent:.1f} % ({covered} of {total} lines), "
          f"{alone_percent:.1f} % ({alone} lines) from the passing scenarios alone")

    if not combined:
        problems.append("no coverage data")
    elif percent < options.min:
        problems.append(f"combined line coverage {percent:.1f} % is below {options.min:.0f} %")
    for problem in problems:
        print(f"FAIL {problem}")
    print("PASS coverage" if not problems else "FAIL coverage")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
