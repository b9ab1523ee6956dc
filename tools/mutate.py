#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutation/faults.csv, and run them against the checks.

`draw` appends rows and never rewrites old ones. `run` copies the tracked tree for each active
row, applies its fault to the line that still carries the row's original text (so a fault
follows its line when the line moves), runs the row's check in the copy and fails unless the
check fails there.
"""
import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/mutation/faults.csv"
FIELDS = ["id", "file", "original", "operator", "mutant", "check", "status", "note"]

# Fixed operator list: name, pattern, replacement, which files it applies to
OPERATORS = [
    ("eq-to-ne", r" == ", " != ", "rtl"),
    ("ne-to-eq", r" != ", " == ", "rtl"),
    ("and-to-or", r" && ", " || ", "rtl"),
    ("or-to-and", r" \|\| ", " && ", "rtl"),
    ("lt-to-le", r" < ", " <= ", "rtl"),
    ("increment-to-decrement", r"\+ 1'b1", "- 1'b1", "rtl"),
    ("set-to-clear", r"<= 1'b1;", "<= 1'b0;", "rtl"),
    ("drop-negation", r"\(!", "(", "rtl"),
    ("frequency-lowered", r"(FREQUENCY .* )([0-9.]+)( MHz;)", None, "timing"),
    ("standard-swapped", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", "pins"),
]

# Where faults are drawn from, and the check that must catch each kind
POOLS = {
    "rtl": (["rtl/core/sched", "rtl/core/egress", "rtl/shell/buffer", "rtl/shell/ingress"],
            "python3 tb/run_tests.py --only smoke mixed_bonded --jobs 2"),
    "timing": (["constraints/tm_timing.lpf"], "python3 tools/check_constraints.py"),
    "pins": (["constraints/tm_pins.lpf"], "python3 tools/check_constraints.py"),
    "irq": (["rtl/shell/tm_shell.sv", "rtl/shell/regs/tm_shell_regs.sv"],
            "python3 tb/run_tests.py --only irq_sources irq_pll --jobs 2"),
    "flash": (["rtl/shell/flash"], "bash tests/unit/flash/run.sh quick"),
    "flash_top": (["rtl/shell/flash"], "python3 tb/run_tests.py --only flash_slot flash_crc flash_pll --jobs 2"),
}

# A pool drawn from part of its files takes only the lines that match, and the operators of
# another kind
LINE_FILTERS = {"irq": r"irq_|pool_low|credit_ok_last|lock_[ab]_last|unconfigured_last"}
OPERATOR_KINDS = {"irq": "rtl", "flash": "rtl", "flash_top": "rtl"}


def apply_operator(operator: str, line: str) -> str | None:
    for name, pattern, replacement, _ in OPERATORS:
        if name != operator:
            continue
        if name == "frequency-lowered":
            match = re.search(pattern, line)
            if not match:
                return None
            lowered = f"{float(match.group(2)) * 0.8:g}"
            return line[:match.start(2)] + lowered + line[match.end(2):]
        if not re.search(pattern, line):
            return None
        return re.sub(pattern, replacement, line, count=1)
    raise SystemExit(f"unknown operator {operator}")


def read_table() -> list[dict]:
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def code_lines(path: Path) -> list[str]:
    lines = []
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        lines.append(line)
    return lines


def draw(pool: str, count: int, seed: int) -> None:
    rows = read_table()
    generator = random.Random(seed)
    folders, check = POOLS[pool]
    files = []
    for folder in folders:
        target = ROOT / folder
        files += sorted(target.rglob("*.sv")) if target.is_dir() else [target]
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows], default=0) + 1
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        lines = code_lines(path)
        if pool in LINE_FILTERS:
            lines = [line for line in lines if re.search(LINE_FILTERS[pool], line)]
        if not lines:
            continue
        line = generator.choice(lines)
        operators = [name for name, _, _, kind in OPERATORS if kind == OPERATOR_KINDS.get(pool, pool)]
        operator = generator.choice(operators)
        mutant = apply_operator(operator, line)
        relative = str(path.relative_to(ROOT))
        if mutant is None or mutant == line or (relative, line.strip(), operator) in taken:
            continue
        if sum(1 for other in path.read_text().splitlines() if other.strip() == line.strip()) != 1:
            continue
        rows.append({"id": str(next_id), "file": relative, "original": line.strip(),
                     "operator": operator, "mutant": mutant.strip(), "check": check,
                     "status": "active", "note": ""})
        taken.add((relative, line.strip(), operator))
        next_id += 1
        added += 1
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"drew {added} fault(s) from {pool}")


def try_fault(row: dict, work: Path, tracked: list[str]) -> tuple[str, bool]:
    copy = work / f"fault{row['id']}"
    if copy.exists():
        shutil.rmtree(copy)
    for name in tracked:
        source = ROOT / name
        if source.is_file():
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / name)
    target = copy / row["file"]
    if not target.exists():
        return f"fault {row['id']}: {row['file']} no longer exists", False
    text = target.read_text().splitlines(keepends=True)
    places = [index for index, line in enumerate(text) if line.strip() == row["original"]]
    if len(places) != 1:
        return f"fault {row['id']}: original line found {len(places)} times in {row['file']}", False
    line = text[places[0]]
    mutant = apply_operator(row["operator"], line)
    if mutant is None or mutant.strip() != row["mutant"]:
        return f"fault {row['id']}: operator no longer gives the recorded mutant", False
    text[places[0]] = mutant
    target.write_text("".join(text))
    try:
        result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return f"fault {row['id']}: check timed out", False
    (work / f"fault{row['id']}.log").write_text(result.stdout + result.stderr)
    caught = result.returncode != 0
    return f"fault {row['id']} ({row['operator']} in {row['file']}): {'caught' if caught else 'MISSED'}", caught


def run(work: Path, only: list[str], jobs: int) -> int:
    rows = [row for row in read_table() if row["status"] == "active" and (not only or row["id"] in only)]
    if not rows:
        print("no active faults in the table")
        return 1
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    work.mkdir(parents=True, exist_ok=True)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for message, caught in pool.map(lambda row: try_fault(row, work, tracked), rows):
            print(message, flush=True)
            missed += not caught
    print(f"{len(rows) - missed} caught, {missed} missed")
    return 1 if missed else 0


def main() -> int:
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("pool", choices=sorted(POOLS))
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    running = commands.add_parser("run")
    running.add_argument("--work", default="build/mutation")
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.pool, args.count, args.seed)
        return 0
    return run((ROOT / args.work).resolve(), args.ids, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
