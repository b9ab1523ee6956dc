#!/usr/bin/env python3
"""Release run: every part that the release's figures need, with its result and wall time."""
import argparse
import json
import os
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def committed_seed():
    return Path("flow/seed").read_text().strip()


def default_plan(build, out, python, make):
    """Parts as (name, command, parts it waits for). Build folders are kept apart, so that
    parts running side by side never share one."""
    flow = f"BUILD={build} PYTHON={python}"
    tb = out
    plan = [
        ("checks", f"{make} -k -j4 {flow} pins lint tools-test clocking-sim constraints identity "
                   "identity-selftest cdc-a cdc-b", []),
        ("place-and-route", f"{make} -k -j13 {flow} pnr-closure pnr-a pnr-b pnr-golden placement-check-seeds "
                            "seeds-a seeds-b seeds-golden io-budget-a io-budget-b io-budget-golden io-budget-seeds", ["checks"]),
        ("crossing-bounds", f"{make} -k -j2 {flow} cdc-bounds-a cdc-bounds-b", ["place-and-route"]),
        ("flash", f"{make} {flow} flash", ["place-and-route"]),
        # The host tool writes the whole slot A image of the committed seed's variant A build
        # into the flash model, and the flash check compares the slot with that build
        ("flash-slot", f"env FLASH_NEW_A_CONFIG={build}/a/seed{committed_seed()}/tm.config PYTHON={python} "
                       "bash tests/unit/flash/run.sh slot", ["place-and-route"]),
        ("gray-proofs", f"{make} -k {flow} cdc-gray-a cdc-gray-b", ["checks"]),
        ("four-state-a", f"{python} tb/run_tests.py --set x --simulator icarus --variant A "
                         f"--build-dir {tb}/tb_x_a", []),
        ("four-state-b", f"{python} tb/run_tests.py --set x --simulator icarus --variant B "
                         f"--build-dir {tb}/tb_x_b", []),
        ("coverage", f"{python} tb/coverage.py --jobs 4 --build-dir {tb}/coverage", []),
        ("netlist-a", f"{python} tb/netlist/run_netlist.py --variant A --flow-dir {build} "
                      f"--build-dir {tb}/netlist --jobs 4", ["checks"]),
        ("netlist-b", f"{python} tb/netlist/run_netlist.py --variant B --flow-dir {build} "
                      f"--build-dir {tb}/netlist --jobs 4", ["checks"]),
        ("rates", f"{python} tb/rates.py --jobs 4", []),
        ("long-set-a", f"{python} tb/run_tests.py --set long --jobs 2 --variant A --build-dir {tb}/tb_long_a", []),
        ("long-set-b", f"{python} tb/run_tests.py --set long --jobs 2 --variant B --build-dir {tb}/tb_long_b", []),
        # The Murphi models must finish within five minutes each, so they wait until the
        # routing and the rate runs have left the machine
        ("protocol-models", f"{make} {flow} model", ["place-and-route", "rates"]),
    ]
    for variant in ("A", "B"):
        for seed in (1, 2, 3):
            plan.append((f"long-model-{variant.lower()}{seed}",
                         f"{python} -m model long --variant {variant} --seconds 20 --seed {seed}", []))
            plan.append((f"long-writes-{variant.lower()}{seed}",
                         f"{python} -m model long --variant {variant} --seconds 20 --seed {seed} "
                         "--scenario writes", []))
    return plan


def run_plan(plan, out, jobs):
    out.mkdir(parents=True, exist_ok=True)
    names = [name for name, _, _ in plan]
    for name, _, after in plan:
        for other in after:
            if other not in names:
                raise SystemExit(f"release: part {name} waits for unknown part {other}")

    # Each part's make starts with its own job count, not the caller's jobserver
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    results = {}
    done = threading.Condition()
    start = time.monotonic()
    slots = threading.Semaphore(jobs)

    def run(name, command, after):
        with done:
            done.wait_for(lambda: all(other in results for other in after))
            blocked = [other for other in after if results[other]["status"] != 0]
        begun = time.monotonic()
        log = out / f"{name}.log"
        if blocked:
            status = "not run"
            with open(log, "w") as handle:
                handle.write(f"not run: {' '.join(blocked)} failed\n")
        else:
            with slots, open(log, "w") as handle:
                handle.write(f"$ {command}\n")
                handle.flush()
                try:
                    status = subprocess.run(shlex.split(command), cwd=ROOT, stdout=handle,
                                            stderr=subprocess.STDOUT, env=environment).returncode
                except OSError as error:
                    handle.write(f"release: {error}\n")
                    status = 127
        with done:
            results[name] = {"status": status, "started": begun - start,
                             "seconds": time.monotonic() - begun, "log": str(log)}
            done.notify_all()
        print(f"{'PASS' if status == 0 else 'FAIL'} {name} ({time.monotonic() - begun:.0f} s)", flush=True)

    threads = [threading.Thread(target=run, args=part) for part in plan]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results, time.monotonic() - start


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


def last_line(path):
    lines = [line.strip() for line in Path(path).read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1][:120] if lines else ""


def write_summary(plan, results, wall, out, source):
    rows = ["| Part | Result | Started, min | Wall time, min | Last line of its log |",
            "|---|---|---|---|---|"]
    for name, _, _ in plan:
        result = results[name]
        state = "pass" if result["status"] == 0 else (
            "not run" if result["status"] == "not run" else f"fail ({result['status']})")
        rows.append(f"| {name} | {state} | {result['started'] / 60:.1f} | {result['seconds'] / 60:.1f} | "
                    f"{last_line(result['log']).replace('|', '/')} |")
    failed = [name for name, _, _ in plan if results[name]["status"] != 0]
    text = [f"Release run of {source}, {wall / 60:.1f} min wall time, "
            f"{'passed' if not failed else 'failed: ' + ', '.join(failed)}.", ""] + rows + [""]
    (out / "summary.md").write_text("\n".join(text))
    (out / "summary.json").write_text(json.dumps({"commit": source, "wall": wall, "parts": results}, indent=1))
    print("\n".join(text))
    return not failed


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow", help="flow build folder")
    parser.add_argument("--out", default="build/release", help="logs and summary")
    parser.add_argument("--jobs", type=int, default=0,
                        help="parts running at once (0: all that are ready, so that a slot never holds back "
                             "the place-and-route chain)")
    parser.add_argument("--plan", type=Path, help="JSON list of [name, command, [parts it waits for]]")
    parser.add_argument("--python", default=sys.executable)
    options = parser.parse_args(arguments)

    if options.plan:
        plan = [tuple(part) for part in json.loads(options.plan.read_text())]
    out = Path(options.out)
    if not out.is_absolute():
        out = ROOT / out
    if not options.plan:
        plan = default_plan(options.build, out, options.python, "make")
    source = commit()
    results, wall = run_plan(plan, out, options.jobs or len(plan))
    return 0 if write_summary(plan, results, wall, out, source) else 1


if __name__ == "__main__":
    sys.exit(main())
