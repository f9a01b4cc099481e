#!/usr/bin/env python3
# Power groups on small and broken inputs

import json
import subprocess
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: power_groups_test.py WORK_FOLDER LEF...")
work = Path(sys.argv[1])
lef = sys.argv[2:]
work.mkdir(parents=True, exist_ok=True)
passes = 0
failures = 0

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Instance, cell and total power in mW
INSTANCES = [
    ("u_unit.q_reg", "sg13g2_sdfrbpq_1", 2.0),
    ("u_other.q_reg", "sg13g2_sdfrbpq_1", 1.0),
    ("u_unit.u_gate.u_cell", "sg13g2_slgcp_1", 0.5),
    ("_1_", "sg13g2_nand2_1", 0.4),
    ("_2_", "sg13g2_inv_1", 0.2),
    ("clkbuf_0_clk", "sg13g2_buf_8", 3.0),
    ("rebuffer1", "sg13g2_buf_2", 0.6),
    ("hold2", "sg13g2_dlygate4sd3_1", 0.3),
    ("ANTENNA_1", "sg13g2_antennanp", 0.0),
    ("FILLER_0_0", "sg13g2_decap_4", 0.1),
]

NETS = [
    "- a ( PIN a ) ( _1_ A ) ( _1_ B ) ( _2_ A ) ;",
    "- n1 ( _1_ Y ) ( rebuffer1 A ) ;",
    "- n2 ( rebuffer1 X ) ( u_unit.q_reg D ) ;",
    "- n3 ( _2_ Y ) ( u_unit.q_reg SCD ) ( u_other.q_reg D ) ;",
    "- clk ( PIN clk ) ( clkbuf_0_clk A ) ;",
    "- clknet ( clkbuf_0_clk X ) ( u_unit.u_gate.u_cell CLK ) ( u_other.q_reg CLK ) + USE CLOCK ;",
    "- gclk ( u_unit.u_gate.u_cell GCLK ) ( u_unit.q_reg CLK ) + USE CLOCK ;",
    "- q ( u_other.q_reg Q ) ( hold2 A ) ;",
    "- y ( hold2 X ) ( PIN y )\n  + ROUTED Metal2 ( 100 200 ) ( 100 400 ) ;",
]

BLOCK_LEF = """VERSION 5.8 ;
MACRO test_block
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN D
    DIRECTION INPUT ;
  END D
END test_block
END LIBRARY
"""


def power_line(name, cell, milliwatts):
    watts = milliwatts * 1e-3
    return f"{name}\t{cell}\t{watts * 0.5!r}\t{watts * 0.5!r}\t0.0\t{watts!r}"


def write(name, text):
    path = work / name
    path.write_text(text)
    return path


def write_table(name, instances=INSTANCES, header=HEADER, extra=()):
    lines = [header] + [power_line(*instance) for instance in instances] + list(extra)
    return write(f"{name}.tsv", "\n".join(lines) + "\n")


def write_def(name, instances=INSTANCES, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(instances)} ;"]
    lines += [f"    - {instance} {cell} + PLACED ( 0 0 ) N ;" for instance, cell, power in instances]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return write(f"{name}.def", "\n".join(lines) + "\n")


def write_report(name, power_mw, macro_mw=0.0):
    figures = {"power_mw": power_mw, "macro_power_mw": macro_mw, "clock_power_mw": 3.5}
    return write(f"{name}.json", json.dumps({"name": name, "figures": figures}))


# Run the script and compare the outcome with what is expected
def check(name, table, layout, figures, extra=(), failure=None, lines=()):
    global passes, failures
    print(f"power_groups_test: {name}", flush=True)
    command = [sys.executable, "scripts/power_groups.py", "--level", "tiny", "--instances", str(table),
               "--figures", str(figures), "--lef", *lef, str(block_lef), "--def", str(layout), *extra,
               "--report", str(work / (name.replace(" ", "_") + ".rpt"))]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL"):
            print(f"  {line}")
    if failure is not None:
        good = result.returncode == 1 and failure in output
        verdict = f'fails with "{failure}"' if good else f'does not fail with "{failure}"'
    else:
        missing = [line for line in lines if line not in output]
        good = result.returncode == 0 and not missing
        verdict = "adds up as expected" if good else f"misses {missing or 'a pass'}"
    if good:
        print(f"PASS {name}: {verdict}")
        passes += 1
    else:
        print(output)
        print(f"FAIL {name}: {verdict}")
        failures += 1


block_lef = write("block.lef", BLOCK_LEF)
table = write_table("good")
layout = write_def("good")
report = write_report("good", 8.1)

# Add up a small good level
check("good level", table, layout, report, lines=[
    "clock network                                  2     3.500  43.2%",
    "registers                                      2     3.000  37.0%",
    "logic                                          5     1.500  18.5%",
    "fill and decap cells                           1     0.100   1.2%",
    "Total                                         10     8.100 100.0%",
    "u_unit                                         3     2.900  35.8%             1     0.400",
    "gates reaching several units                   1     0.200   2.5%             1     0.200",
    "layout cells: repair and hold                  2     0.900  11.1%             0     0.000",
    "Total: 8.100 mW from the instances, 8.100 mW in the report, +0.00%",
])

# Give a block its own level's power
with_block = INSTANCES + [("u_block0", "test_block", 0.0)]
block_table = write_table("block", with_block)
block_layout = write_def("block", with_block, NETS + ["- b ( _2_ Y ) ( u_block0 D ) ;"])
check("block from its report", block_table, block_layout, write_report("top", 13.1, 5.0),
      extra=["--block", "blocks", "test_block", str(write_report("block_level", 5.0))],
      lines=["blocks                                         1     5.000  38.2%",
             "u_block                                        1     5.000  38.2%",
             "Macros: 5.000 mW from the instances, 5.000 mW in the report, +0.00%"])
check("block without its report", block_table, block_layout, write_report("top", 13.1, 5.0),
      failure="has no power in the table: give its level's report with --block")

# Break the inputs
check("total off the report", table, layout, write_report("far", 8.3),
      failure="Total differs from the report by -2.41%, more than 1%")
check("missing column", write_table("no_leakage", header=HEADER.replace("\tleakage_w", "")), layout, report,
      failure="(missing: leakage_w)")
check("instance not in the layout", write_table("stranger", INSTANCES + [("u_unit.extra", "sg13g2_inv_1", 0.1)]),
      layout, report, failure="instance u_unit.extra of the power table is not in the layout")
check("layout cell without power", write_table("short", INSTANCES[:-1]), layout, report,
      failure="1 components of the layout have no power in the table, such as FILLER_0_0")
check("unparsed power", write_table("garbled", extra=["_3_\tsg13g2_inv_1\tabc\t0.0\t0.0\t0.0"]), layout, report,
      failure="power not understood")
check("short line", write_table("cut", extra=["_3_\tsg13g2_inv_1\t0.0"]), layout, report,
      failure="3 fields where 6 are expected")
check("missing report figure", table, layout, write("no_figures.json", json.dumps({"figures": {"power_mw": 8.1}})),
      failure="power figures not found")
check("net to an unknown component", table, write_def("open", nets=NETS + ["- b ( _2_ Y ) ( u_block0 D ) ;"]), report,
      failure="net b connects unknown component u_block0")
check("missing layout", table, work / "no_such.def", report, failure="is missing")

print(f"power_groups_test: {passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
