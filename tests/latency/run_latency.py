#!/usr/bin/env python3
# SRAM read to sequence unit latency run

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIMIT = 16
THREADS = 4
KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]


def main():
    parser = argparse.ArgumentParser(description="Measures SRAM read to sequence unit latency.")
    parser.add_argument("--build", default=str(ROOT / "build" / "latency"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="designs/mancos_tse.json",
                        help="design description whose RTL files are read")
    parser.add_argument("--bench-design", default=None,
                        help="design description whose bench files are read (default: --design)")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # collect the sources
    design = json.loads((ROOT / arguments.design).read_text())
    bench_design = json.loads((ROOT / (arguments.bench_design or arguments.design)).read_text())
    print(f"latency: RTL of {arguments.design}, bench of {arguments.bench_design or arguments.design}",
          flush=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    sources = [str(ROOT / name) for name in design["files"]]
    sources += [str(pdk / name) for name in KIT_MODELS]
    sources += [str(ROOT / name) for name in bench_design["bench"]["files"]]
    sources.append(str(ROOT / "tests" / "latency" / "tse_latency_tb.sv"))
    includes = design["inc"] + bench_design["bench"]["inc"] + ["tests/latency"]

    # build
    print(f"latency: building in {build}", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tse_latency_tb", "-Mdir", str(build / "obj"), "-j", str(THREADS),
               "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{ROOT / folder}" for folder in includes] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        print("latency: FAIL, the bench did not build")
        return 1

    # run the latency case
    print("latency: running +test=latency", flush=True)
    run = [str(build / "obj" / "Vtse_latency_tb"), "+test=latency", f"+seed={arguments.seed}",
           "+period_ns=8.333"]
    result = subprocess.run(run, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (build / "run.log").write_text(output)
    bench_passed = "BENCH PASS" in output and "BENCH FAIL" not in output

    # report each phase of the read edge
    rows = re.findall(r"LATENCY phase (\d) records (\d+) clean (\d+) capture (-?\d+) "
                      r"port (-?\d+) all (-?\d+)", output)
    summary = re.search(r"LATENCY worst (\S+) limit \d+ errors (\d+)", output)
    if not rows or not summary:
        print(output[-3000:])
        print("latency: FAIL, no measurement in the run's output")
        return 1
    print("Edges from the SRAM's read-address edge; the phase is the divider count before it "
          "(3: the read edge is a clk_seq edge).")
    print("Worst figures over records without contention, and to capture over all records.")
    print(f"{'phase':>6} {'records':>8} {'clean':>6} {'to capture':>11} {'to match port':>14} "
          f"{'all records':>12}")
    for phase, records, clean, capture, port, every in rows:
        capture_text = capture if int(capture) >= 0 else "-"
        every_text = every if int(every) >= 0 else "-"
        print(f"{phase:>6} {records:>8} {clean:>6} {capture_text:>11} {port:>14} {every_text:>12}")

    # judge
    failed = False
    if not bench_passed:
        print("latency: the testbench checks failed, see the run log")
        failed = True
    if int(summary.group(2)):
        print(f"latency: {summary.group(2)} target records were not seen")
        failed = True
    if any(int(clean) == 0 for _, _, clean, _, _, _ in rows):
        print("latency: a clk_seq phase has no record without contention")
        failed = True
    if summary.group(1) == "unmeasured":
        print("latency: the sequence unit's capture is not probed; define LATENCY_CAPTURE and "
              "LATENCY_CAPTURE_TS in tests/latency/tse_latency_probes.svh")
        failed = True
    else:
        worst = int(summary.group(1))
        print(f"latency: worst {worst} clk_srch edges against the limit of {LIMIT}")
        failed = failed or worst > LIMIT
    print("latency: FAIL" if failed else "latency: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
