#!/usr/bin/env python3
"""Build the top-level testbench once and run its test scenarios."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import threading
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import checks  # noqa: E402
import gen  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "tb"
BUILD = ROOT / "build" / "tb"
TB_FILES = ["tb/tb_pkg.sv", "tb/rgmii_source.sv", "tb/sdram_model.sv", "tb/modulator_model.sv",
            "tb/spi_master.sv", "tb/spi_flash_model.sv", "tb/tb_top.sv"]


def rtl_files():
    sources = []
    for folder in ("rtl/common", "rtl/shell", "rtl/core", "rtl/top"):
        sources += sorted((ROOT / folder).rglob("*.sv"))
    packages = [p for p in sources if p.name.endswith("_pkg.sv")]
    packages.sort(key=lambda p: p.name != "tm_pkg.sv")
    modules = [p for p in sources if p not in packages and p.name != "tm_core_golden.sv"]
    return packages + modules + sorted((ROOT / "sim" / "ecp5").glob("*.v"))


# Lines that fail a run whatever the testbench concludes: the testbench's and its models' own
# error lines, $error and $fatal as Icarus and Verilator print them, and Verilator's assertions
ERROR_LINE = re.compile(r"^\s*(?:\[\d+\]\s*)?(?:ERROR|FATAL|%Error|%Fatal)\b|Assertion failed")
SUMMARY_LINE = re.compile(r"^TB (?:PASS|FAIL with \d+ errors)$")


def log_failures(output):
    """Check a simulation log for error lines and for the closing summary.

    Returns the failures and whether the summary is missing. A run without its summary stopped
    before the testbench finished, and it fails even where a failure is expected.
    """
    lines = output.splitlines()
    failures = []
    errors = [line.strip() for line in lines if ERROR_LINE.search(line)]
    if errors:
        failures.append(f"{len(errors)} error lines, the first: {errors[0]}")
    summaries = [line.strip() for line in lines if SUMMARY_LINE.match(line.strip())]
    if len(summaries) != 1:
        failures.append(f"{len(summaries)} closing summaries (TB PASS or TB FAIL) in the log, expected 1")
        return failures, True
    if summaries[0] != "TB PASS":
        failures.append(f"testbench: {summaries[0]}")
    return failures, False


def variant_defines(variant):
    return ["-DTM_VARIANT_B"] if variant == "B" else []


def scenario_defines(scenario):
    """Receive timing scenarios need the models' delays and checks, which no other run gets."""
    return ("TB_RGMII_TIMING",) if "rgmii_timing" in scenario else ()


def build_name(base, defines):
    return "_".join([base] + [d.lower() for d in defines])


def build(stub, jobs, coverage=False, variant="A", extra=(), defines=(), base=None):
    name = build_name("stub" if stub else ("coverage" if coverage else "verilator"), defines)
    out = (base or BUILD) / name
    out.mkdir(parents=True, exist_ok=True)
    if stub:
        design = [ROOT / "rtl" / "common" / "tm_pkg.sv", ROOT / "tb" / "selftest" / "stub_tm_top.sv"]
    else:
        design = rtl_files()
        if not (ROOT / "rtl" / "top" / "tm_top.sv").exists():
            print("rtl/top/tm_top.sv does not exist")
            return None
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-INITIALDLY",
               "--top-module", "tb_top", "-Itb", "-Irtl/common", "--Mdir", str(out / "obj"),
               "-o", "tb_top", "-j", str(jobs), "-CFLAGS", "-O1",
               "--x-assign", "unique", "--x-initial", "unique", "-DTM_SIM_FLASH_CLK"] + variant_defines(variant)
    command += [f"-D{d}" for d in defines]
    if stub:
        command += ["-DTB_STUB"]
    if coverage:
        command += ["--coverage-line"]
    command += [str(ROOT / "tb" / "tb.vlt")]
    command += [str(f) for f in design] + [str(ROOT / f) for f in TB_FILES]
    command += [str(ROOT / f) for f in extra]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        print(f"build failed, see {out / 'build.log'}")
        return None
    print(f"built {out / 'obj' / 'tb_top'} in {time.time() - started:.0f} s")
    return out / "obj" / "tb_top"


def build_icarus(jobs, variant="A", defines=()):
    out = BUILD / build_name("icarus", defines)
    out.mkdir(parents=True, exist_ok=True)
    if not (ROOT / "rtl" / "top" / "tm_top.sv").exists():
        print("rtl/top/tm_top.sv does not exist")
        return None
    command = ["iverilog", "-g2012", "-DTB_SMALL_MEMORY", "-DTM_SIM_FLASH_CLK", "-Itb", "-Irtl/common", "-s", "tb_top",
               "-o", str(out / "tb_top.vvp")] + variant_defines(variant)
    command += [f"-D{d}" for d in defines]
    command += [str(f) for f in rtl_files()] + [str(ROOT / f) for f in TB_FILES]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-4000:])
        print(f"build failed, see {out / 'build.log'}")
        return None
    return out / "tb_top.vvp"


def model_check(arguments, folder, name):
    """Run one model command; a missing model or an error is a failure."""
    if not (ROOT / "model" / "__main__.py").exists():
        return [f"{name}: model/ has no command line"]
    result = subprocess.run([sys.executable, "-m", "model"] + arguments, cwd=ROOT,
                            capture_output=True, text=True, timeout=1200)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        return [f"{name} failed: {' / '.join(tail)}"]
    return []


class FlashTools:
    """tools/flash_update.py for each flash event of a scenario, one after another, each on the
    named pipes that the testbench serves at that event."""

    def __init__(self, folder, updates):
        self.folder = folder
        self.updates = updates
        self.done = threading.Event()
        self.failures = []
        self.thread = None

    def start(self):
        images = self.folder / "flash_images"
        result = subprocess.run(["sh", "tests/unit/flash/make_images.sh", str(images)], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            return [f"flash images could not be made: {(result.stdout + result.stderr).strip()[-300:]}"]
        for update in self.updates:
            for end in ("req", "ack"):
                pipe = self.folder / f"flash{update['index']}.{end}"
                if pipe.exists():
                    pipe.unlink()
                os.mkfifo(pipe)
            report = self.folder / f"flash{update['index']}.json"
            if report.exists():
                report.unlink()
        self.thread = threading.Thread(target=self.run, daemon=True)
        self.thread.start()
        return []

    def run(self):
        for update in self.updates:
            base = self.folder / f"flash{update['index']}"
            command = [sys.executable, str(ROOT / "tools" / "flash_update.py"),
                       str(self.folder / "flash_images" / f"new_{update['slot']}.img"), "--slot", update["slot"],
                       "--pipe", str(base), "--report", f"{base}.json"]
            command += [argument for text in update["ranges"] for argument in ("--range", text)]
            if update["unlock_golden"]:
                command.append("--unlock-golden")
            with open(f"{base}.log", "w") as log:
                tool = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
                while tool.poll() is None:
                    if self.done.wait(0.2):
                        tool.kill()
                        tool.wait()
                        return
            # A tool that stopped before it opened its pipes leaves the testbench waiting, so the
            # request pipe gets an end of its own once the testbench opens it
            threading.Thread(target=self.end_requests, args=(f"{base}.req",), daemon=True).start()

    def end_requests(self, path):
        while not self.done.is_set():
            try:
                handle = os.open(path, os.O_WRONLY | os.O_NONBLOCK)
            except OSError:
                self.done.wait(0.2)
                continue
            try:
                os.write(handle, b"end\n")
            except OSError:
                pass
            os.close(handle)
            return

    def stop(self):
        self.done.set()
        if self.thread:
            self.thread.join(timeout=30)


def run_one(binary, path, stub, variant, seed=None, folder=None):
    scenario = gen.load(path)
    test = scenario["test"]
    if seed is not None:
        test["seed"] = seed
    name = test["name"]
    folder = folder or BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.log"):
        old.unlink()
    generator = gen.Generator(scenario, variant)
    try:
        generator.build(folder)
    except (KeyError, ValueError) as error:
        return name, False, [f"scenario does not fit variant {variant}: {error}"], {}, 0.0
    flash_tools = None
    if generator.flash_updates:
        flash_tools = FlashTools(folder, generator.flash_updates)
        problems = flash_tools.start()
        if problems:
            return name, False, problems, {}, 0.0
    extra = [f"+{arg}" for arg in test.get("plusargs", [])]
    command = [str(binary)] + generator.plusargs(folder) + extra
    if str(binary).endswith(".vvp"):
        command = ["vvp", "-n"] + command
    else:
        command.append(f"+verilator+coverage+file+{folder / 'coverage.dat'}")
    # Icarus runs several times slower, and a scenario may give it a limit of its own
    limit = test.get("time_limit_s", 300)
    if str(binary).endswith(".vvp"):
        limit = test.get("icarus_time_limit_s", limit)
    started = time.time()
    failures = []
    stopped = False
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                                timeout=limit)
        output = result.stdout + result.stderr
        if result.returncode != 0:
            failures.append(f"simulator exit code {result.returncode}")
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        failures.append(f"time limit of {limit} s reached")
        stopped = True
    finally:
        if flash_tools:
            flash_tools.stop()
    wall = time.time() - started
    (folder / "sim.log").write_text(output)
    found, missing = log_failures(output)
    failures += found
    stopped = stopped or missing

    figures = {}
    check_spec = scenario.get("checks", {})
    if (folder / "summary.json").exists():
        try:
            found, figures = checks.traffic_checks(folder, check_spec)
            failures += found
            found, more = checks.op_checks(folder, check_spec,
                                           gen.VARIANTS[variant]["flows_per_group"])
            failures += found
            figures.update(more)
            if not stub:
                found, more = checks.service_checks(folder, check_spec,
                                                    gen.VARIANTS[variant]["flows_per_group"])
                failures += found
                figures.update(more)
                found, more = checks.flow_counter_checks(folder)
                failures += found
                figures.update(more)
            if variant == "B" and not stub:
                found, more = checks.variant_b_checks(folder, check_spec)
                failures += found
                figures.update(more)
            if "rgmii_timing" in scenario:
                found, more = checks.rgmii_timing_checks(folder, scenario["rgmii_timing"])
                failures += found
                figures.update(more)
            if any(event.get("do") == "rx_sweep" for event in scenario.get("event", [])):
                found, more = checks.rx_sweep_checks(folder, scenario.get("rgmii_timing"), check_spec)
                failures += found
                figures.update(more)
            if any(event.get("do") == "rx_clock_loss" for event in scenario.get("event", [])):
                found, more = checks.rx_recovery_checks(folder, scenario.get("rgmii_timing"), check_spec)
                failures += found
                figures.update(more)
            found, more = checks.irq_checks(folder, scenario)
            failures += found
            figures.update(more)
            if generator.flash_updates:
                found, more = checks.flash_checks(folder, generator.flash_updates)
                failures += found
                figures.update(more)
            if any(taps != 46 for taps in scenario.get("rgmii_timing", {}).get("port_taps", [])):
                found, more = checks.rx_set_checks(folder, scenario["rgmii_timing"])
                failures += found
                figures.update(more)
            if "pll_cases" in check_spec:
                found, more = checks.pll_case_checks(folder, check_spec["pll_cases"])
                failures += found
                figures.update(more)
            if "report_clears" in check_spec:
                found, more = checks.report_clear_checks(folder, check_spec["report_clears"])
                failures += found
                figures.update(more)
        except (checks.LogError, KeyError, ValueError, json.JSONDecodeError) as error:
            failures.append(f"log check could not run: {error}")
        if not stub:
            try:
                failures += checks.config_checks(folder)
            except (checks.LogError, KeyError, ValueError, json.JSONDecodeError) as error:
                failures.append(f"configuration check could not run: {error}")
            failures += model_check(["check-ops", str(folder / "ops.log"), "--variant", variant],
                                    folder, "check-ops")
            failures += model_check(["check-traffic", str(folder)], folder, "check-traffic")
    else:
        failures.append("summary.json is missing")

    # A run that did not finish never counts as a failure that was expected
    expected_fail = test.get("expect_fail", False)
    passed = (not failures) != expected_fail and not stopped
    if expected_fail and passed and test.get("expect_error"):
        text = output + "\n".join(failures)
        if test["expect_error"] not in text:
            passed = False
            failures.append(f"failed without the expected error {test['expect_error']!r}")
    return name, passed, failures, figures, wall


def coverage_report(folders):
    """Merge the coverage of the runs and print line coverage per RTL file."""
    data = [str(f / "coverage.dat") for f in folders if (f / "coverage.dat").exists()]
    if not data:
        print("no coverage data")
        return False
    info = BUILD / "coverage.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + data, check=True,
                   capture_output=True)
    lines = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
        elif line.startswith("DA:") and current and "/rtl/" in current:
            number, hits = line[3:].split(",")[:2]
            key = (current, int(number))
            lines[key] = max(lines.get(key, 0), int(hits))
    per_file = {}
    for (name, _), hits in lines.items():
        hit, total = per_file.get(name, (0, 0))
        per_file[name] = (hit + (hits > 0), total + 1)
    for name, (hit, total) in sorted(per_file.items()):
        print(f"{100.0 * hit / total:6.1f} %  {hit:5d} / {total:5d}  {Path(name).relative_to(ROOT)}")
    hit = sum(h for h, _ in per_file.values())
    total = sum(t for _, t in per_file.values())
    print(f"line coverage of rtl/: {100.0 * hit / max(total, 1):.1f} % ({hit} of {total} lines)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", default="ci", help="test set: ci, long or self")
    parser.add_argument("--only", nargs="*", help="run only these tests")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--variant", default="A", choices=["A", "B"])
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--binary", help="use this simulator binary and build nothing")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--coverage", action="store_true", help="measure line coverage")
    parser.add_argument("--build-dir", help="build and run here instead of build/tb")
    parser.add_argument("--seed", type=int, help="run with this seed instead of the scenario's")
    options = parser.parse_args()

    # Variant B builds and runs in a folder of its own, so neither variant's binary or logs
    # can be taken for the other's
    global BUILD
    if options.build_dir:
        BUILD = Path(options.build_dir).resolve()
    elif options.variant == "B":
        BUILD = ROOT / "build" / "tb_b"

    stub = options.set == "self"
    folder = CASES / "self" if stub else CASES
    paths = []
    other_variant = []
    for path in sorted(folder.glob("*.toml")):
        with open(path, "rb") as handle:
            test = tomllib.load(handle).get("test", {})
        sets = test.get("sets", ["ci"])
        if options.variant not in test.get("variants", ["A", "B"]):
            other_variant.append(path.stem)
            continue
        if options.only:
            if path.stem in options.only:
                paths.append(path)
        elif options.set in sets or stub:
            paths.append(path)
    # Scenarios of the other variant's functions are named, so that nothing is left out unseen
    if other_variant:
        print(f"not for variant {options.variant}: {' '.join(other_variant)}")
    if not paths:
        print("no tests selected")
        print("0 passed, 1 failed")
        return 1

    # One binary for each set of defines that the selected scenarios need
    icarus = options.simulator == "icarus"
    base = "stub" if stub else ("coverage" if options.coverage else "verilator")
    binaries = {}
    for defines in sorted({scenario_defines(gen.load(path)) for path in paths}):
        binary = (BUILD / build_name("icarus", defines) / "tb_top.vvp" if icarus
                  else BUILD / build_name(base, defines) / "obj" / "tb_top")
        if options.binary:
            binary = Path(options.binary).resolve()
        elif not options.no_build:
            binary = (build_icarus(options.jobs, options.variant, defines) if icarus
                      else build(stub, options.jobs, options.coverage, options.variant,
                                 defines=defines))
        if binary is None or not Path(binary).exists():
            print(f"0 passed, {len(paths)} failed")
            return 1
        binaries[defines] = binary

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, binaries[scenario_defines(gen.load(path))], path, stub,
                               options.variant, options.seed) for path in paths]
        for future in concurrent.futures.as_completed(futures):
            name, passed, failures, figures, wall = future.result()
            results.append((name, passed))
            shown = ", ".join(f"{k} {v}" for k, v in figures.items() if v is not None)
            print(f"{'PASS' if passed else 'FAIL'} {name} ({wall:.0f} s) {shown}")
            for failure in failures[:8]:
                print(f"    {failure}")
            sys.stdout.flush()

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    if options.coverage and not coverage_report([BUILD / name for name, _ in results]):
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
