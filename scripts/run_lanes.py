#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
DUT_LINE = "  kingklip_roi dut ("
CASES_PATH = '"tests/cases/"'
FIGURE = re.compile(r"^FIGURE track_cycles (\S+)$", re.M)
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed", re.M)


def bench_copy(bench, lanes, folder):
    # The testbench is copied with the dut at the given LANES and its cases read from the copy's own folder
    text = bench.read_text()
    if text.count(DUT_LINE) != 1 or text.count(CASES_PATH) != 5:
        raise SystemExit(f"{bench} no longer has one dut instance and five case paths")
    text = text.replace(DUT_LINE, f"  kingklip_roi #(.LANES({lanes})) dut (")
    text = text.replace(CASES_PATH, f'"{(folder / "cases").relative_to(ROOT)}/"')
    copy = folder / bench.name
    copy.write_text(text)
    return copy


def build(lanes, folder, design, threads):
    bench = ROOT / design["bench"]["files"][0]
    copy = bench_copy(bench, lanes, folder)
    sources = [ROOT / name for name in design["files"]] + sorted((bench.parent / "models").glob("*.v")) + [copy]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-O1", "--top-module", design["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench"] + [str(path) for path in sources]
    log = folder / "build.log"
    with log.open("w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        raise SystemExit(f"LANES {lanes}: the testbench did not build, see {log}")
    return folder / "obj" / "bench"


def run(binary, plusargs, period, log):
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            result = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=900)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not FAILURE.search(text)
    figure = FIGURE.search(text)
    return passed, seconds, float(figure.group(1)) if figure else None, code


def main():
    parser = argparse.ArgumentParser(description="Every testbench run with the design built at other LANES")
    parser.add_argument("lanes", nargs="*", type=int, default=[4, 8], help="4, 8 or 16")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--design", type=pathlib.Path, default="design.json",
                        help="design description that gives the sources, testbench and runs")
    parser.add_argument("--out", type=pathlib.Path, default="build/lanes",
                        help="folder inside the repository that takes a folder for each LANES")
    arguments = parser.parse_args()
    if any(lanes not in (4, 8, 16) for lanes in arguments.lanes):
        parser.error("LANES is 4, 8 or 16")

    design = json.loads((ROOT / arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    tests = sorted({re.search(r"\+test=(\S+)", entry).group(1) for entry in plusargs})
    failures = 0
    rows = []
    for lanes in arguments.lanes:
        folder = ROOT / arguments.out / str(lanes)
        (folder / "logs").mkdir(parents=True, exist_ok=True)

        # cases of the runs with the model at this LANES, which only the ID register shows
        subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), *tests, "--lanes", str(lanes),
                        "--out", str(folder / "cases")], cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
        binary = build(lanes, folder, design, arguments.threads)

        expected_figure = 196 * 32 // lanes
        for entry in plusargs:
            name = entry.replace("+", "").replace(" ", ",")
            passed, seconds, figure, code = run(binary, entry, period, folder / "logs" / f"{name}.log")
            note = "" if passed else f"failed (exit {code}), see {(folder / 'logs' / name).relative_to(ROOT)}.log"
            if figure is not None:
                note = f"track_cycles {figure:.2f}, expected {expected_figure} " + note
                if figure != expected_figure:
                    passed = False
            elif "workload" in entry:
                passed = False
                note = "no track_cycles figure " + note
            failures += not passed
            rows.append((lanes, entry, "PASS" if passed else "FAIL", seconds, note.strip()))
            print(f"LANES {lanes:2}  {entry:28} {'PASS' if passed else 'FAIL'}  {seconds:7.1f} s  {note.strip()}",
                  flush=True)

    total = sum(row[3] for row in rows)
    print(f"{len(rows) - failures} of {len(rows)} runs passed in {total:.0f} s")
    print("LANES PASS" if failures == 0 else "LANES FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
