#!/usr/bin/python3
"""One run of the block's testbench outside sign-off."""

import argparse
import json
import shutil

from checks_common import ROOT, SRAM_MODEL, Check, build_folder, repo_path, verilator_build

CLOCK_GATE = ROOT / "tests" / "unit" / "notch" / "icg_model.sv"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", required=True, help="case files tests/cases/TEST_*.hex")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the last expected m_fft beat in a copy of the case files")
    parser.add_argument("--out", default=None, help="build folder (default /var/cache/gladstone/build/checks)")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def main():
    options = arguments()
    check = Check(f"bench_{options.test}")
    folder = build_folder(options.out, f"bench_{options.test}")
    design_path = check.need(repo_path(options.design), "design description")
    try:
        design = json.loads(design_path.read_text())
        sources = [check.need(ROOT / name, "RTL file") for name in design["files"]]
        bench = design["bench"]
        bench_sources = [check.need(ROOT / name, "bench file") for name in bench["files"]]
        period_ns = design["clocks"][0]["period_ns"]
    except (ValueError, KeyError, TypeError, IndexError) as error:
        check.cannot(f"{design_path} is not a design description: {error}")
    cases = ROOT / "tests" / "cases"
    for kind in ("control", "fft"):
        check.need(cases / f"{options.test}_{kind}.hex", "case file")

    # Build the bench with the SRAM's own model and a latch model of the clock gate cell
    check.need(CLOCK_GATE, "clock gate model")
    binary = verilator_build(check, [*bench_sources, SRAM_MODEL, CLOCK_GATE, *sources], bench["top"],
                             folder / "sim")

    # Copy the case files and spoil one expected beat
    run_root = ROOT
    if options.corrupt:
        run_root = folder / "corrupt"
        shutil.rmtree(run_root, ignore_errors=True)
        shutil.copytree(cases, run_root / "tests" / "cases")
        fft = run_root / "tests" / "cases" / f"{options.test}_fft.hex"
        lines = fft.read_text().splitlines()
        last = max(index for index, line in enumerate(lines) if line and not line.startswith("//"))
        lines[last] = lines[last][:-1] + format(int(lines[last][-1], 16) ^ 1, "x")
        fft.write_text("\n".join(lines) + "\n")
        check.say(f"flipped bit 0 of the last expected m_fft beat in {fft}")

    # Run the case files
    check.say(f"running +test={options.test} at {period_ns} ns")
    text = check.run([str(binary), f"+test={options.test}", f"+period_ns={period_ns}"], folder / "simulation.log",
                     options.timeout, cwd=run_root)
    # Skip the simulator's own closing lines
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH" in line or "MISMATCH" in line:
            check.say(f"  {line}")
    if not lines:
        check.cannot(f"the bench printed nothing ({folder / 'simulation.log'})")
    failed = any("BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line for line in lines)
    if failed or lines[-1].strip() != "BENCH PASS":
        check.failed(f"+test={options.test}: last line '{lines[-1].strip()}'")
    check.passed(f"+test={options.test}: BENCH PASS")


if __name__ == "__main__":
    main()
