#!/usr/bin/env python3
"""Builds and runs the unit testbenches of the top level with Verilator.

Usage: python3 tests/unit/top/run.py [--build DIR] [--jobs N] [BENCH ...]

A run passes when its last line is BENCH PASS. A build failure, a crash or a
time-out is a failure, and the exit status is 1 if any run failed.
"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

KIT = ["rtl/kit/ihp/clock_gate.sv", "rtl/kit/ihp/sram_1024x64.sv",
       "tests/unit/top/sg13g2_slgcp_1.sv", "tests/unit/top/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]
SYNC = ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv"]
RANDOM_START = ["+verilator+rand+reset+2"]

BENCHES = {
    "registers": {
        "files": SYNC + KIT + ["rtl/top/axi_front_end.sv", "rtl/top/register_file.sv", "rtl/top/event_counters.sv",
                         "tests/unit/top/tb_registers.sv"],
        "runs": [[], RANDOM_START + ["+verilator+seed+11"]],
    },
    "ts_path": {
        "files": SYNC + KIT + ["rtl/top/ts_ingress.sv", "rtl/top/ts_fifo_reader.sv", "rtl/top/packet_writer.sv",
                               "rtl/top/buffer_port.sv", "tests/unit/top/tb_ts_path.sv"],
        "runs": [["+ts_phase=3.3"], RANDOM_START + ["+verilator+seed+3", "+ts_phase=0.0"],
                 RANDOM_START + ["+verilator+seed+8", "+ts_phase=12.2"]],
    },
    "bank": {
        "files": SYNC + KIT + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/top").glob("*.sv"))
        + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/quad").glob("*.sv"))
        + ["tests/unit/top/tb_bank.sv"],
        "runs": [[]],
        "vectors": True,
    },
    "feed": {
        "files": KIT + ["rtl/top/symbol_feed.sv", "rtl/top/buffer_port.sv", "tests/unit/top/tb_feed.sv"],
        "runs": [[], RANDOM_START + ["+verilator+seed+5"]],
        "vectors": True,
    },
}


def build(name, bench, build_root, jobs):
    directory = build_root / name
    # Splitting of large functions breaks fork in Verilator 5.046, so it is off
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--output-split-cfuncs", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs), "--top-module", f"tb_{name}",
               "-Mdir", str(directory), "-o", f"tb_{name}"] + bench["files"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build_root / f"{name}.build.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0, directory / f"tb_{name}"


def run(name, binary, arguments, log):
    try:
        result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return False, "time-out"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    summary = next((line for line in reversed(lines) if line.startswith("checks ")), lines[-1] if lines else "")
    return passed, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/unit/top")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    vectors = arguments.build / "vectors"
    generated = subprocess.run([sys.executable, str(HERE / "vectors.py"), str(vectors)], cwd=ROOT)

    failures = 0
    for name in arguments.benches:
        bench = BENCHES[name]
        if bench.get("vectors") and generated.returncode != 0:
            print(f"{name}: FAIL (no expected vectors)")
            failures += 1
            continue
        built, binary = build(name, bench, arguments.build, arguments.jobs)
        if not built:
            print(f"{name}: FAIL (build, see {arguments.build / (name + '.build.log')})")
            failures += 1
            continue
        for index, plusargs in enumerate(bench["runs"]):
            if bench.get("vectors"):
                plusargs = plusargs + [f"+vectors={vectors}"]
            passed, summary = run(name, binary, plusargs, arguments.build / f"{name}.run{index}.log")
            label = " ".join(plusargs) or "default"
            print(f"{name} [{label}]: {'PASS' if passed else 'FAIL'} ({summary})")
            failures += 0 if passed else 1

    print("UNIT PASS" if failures == 0 else f"UNIT FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
