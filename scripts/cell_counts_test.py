#!/usr/bin/env python3
# Cell counts on small and broken inputs

import subprocess
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: cell_counts_test.py WORK_FOLDER LEF...")
work = Path(sys.argv[1])
lef = sys.argv[2:]
work.mkdir(parents=True, exist_ok=True)
passes = 0
failures = 0

FLAT = """module tiny(a, y);
  input a;
  output y;
  sg13g2_dfrbpq_1 \\u_unit.q_reg  (
    .D(a), .CLK(a), .RESET_B(one), .Q(y)
  );
  sg13g2_tiehi _1_ (
    .L_HI(one)
  );
  sg13g2_nand2_1 _2_ (
    .A(a), .B(a), .Y(n)
  );
endmodule
"""

HIERARCHY = """module unit(a, y);
  input a;
  output y;
  sg13g2_dfrbpq_1 \\q_reg  (
    .D(a), .CLK(a), .RESET_B(a), .Q(y)
  );
  sg13g2_inv_1 _1_ (
    .A(a), .Y(n)
  );
endmodule

module tiny(a, y);
  input a;
  output y;
  unit u_unit (
    .a(a), .y(y)
  );
  sg13g2_tiehi _2_ (
    .L_HI(one)
  );
endmodule
"""

COMPONENTS = [
    ("u_unit.q_reg", "sg13g2_sdfrbpq_1"),
    ("_1_", "sg13g2_tiehi"),
    ("scan_en_tree_root", "sg13g2_buf_4"),
    ("rebuffer1", "sg13g2_buf_2"),
    ("rebuffer2", "sg13g2_buf_2"),
    ("fanout3", "sg13g2_buf_2"),
    ("hold4", "sg13g2_dlygate4sd3_1"),
    ("clkbuf_0_clk", "sg13g2_buf_8"),
    ("ANTENNA_1", "sg13g2_antennanp"),
    ("FILLER_0_0", "sg13g2_fill_2"),
    ("FILLER_0_1", "sg13g2_decap_4"),
]

NETS = [
    "- scan_en ( PIN scan_en ) ( scan_en_tree_root A ) + USE SIGNAL ;",
    "- enable ( scan_en_tree_root X ) ( rebuffer1 A ) ;",
    "- enable_1 ( rebuffer1 X ) ( u_unit.q_reg SE ) ;",
    "- one ( _1_ L_HI ) ( rebuffer2 A ) ;",
    "- one_1 ( rebuffer2 X ) ( u_unit.q_reg RESET_B )\n  + ROUTED Metal2 ( 100 200 ) ( 100 400 ) ;",
    "- a ( PIN a ) ( fanout3 A ) ( hold4 A ) ;",
]


# Write a layout with some of its components, nets or an ending left out
def write_def(name, components, ending=True, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {instance} {master} + PLACED ( 0 0 ) N ;" for instance, master in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"] + nets
    if ending:
        lines += ["END NETS", "END DESIGN"]
    path = work / f"{name}.def"
    path.write_text("\n".join(lines) + "\n")
    return path


def write(name, text):
    path = work / name
    path.write_text(text)
    return path


# Run the counts and compare the outcome with what is expected
def check(name, arguments, failure=None, lines=()):
    global passes, failures
    print(f"cell_counts_test: {name}", flush=True)
    result = subprocess.run([sys.executable, "scripts/cell_counts.py", *arguments, "--report", str(work / (name.replace(" ", "_") + ".rpt"))],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL"):
            print(f"  {line}")
    if failure is not None:
        good = result.returncode != 0 and failure in output
        verdict = f'fails with "{failure}"' if good else f'does not fail with "{failure}"'
    else:
        missing = [line for line in lines if line not in output]
        good = result.returncode == 0 and not missing
        verdict = "counts as expected" if good else f"misses {missing or 'a pass'}"
    if good:
        print(f"PASS {name}: {verdict}")
        passes += 1
    else:
        print(output)
        print(f"FAIL {name}: {verdict}")
        failures += 1


flat = write("flat.v", FLAT)
hierarchy = write("hierarchy.v", HIERARCHY)
good_def = write_def("good", COMPONENTS)

# Count a small good layout and netlist
layout = ["layout", "--lef", *lef, "--synth", str(flat)]
check("good layout", layout + ["--def", str(good_def)], lines=[
    "synthesis cells removed                -1",
    "synthesis cells kept                    2",
    "scan-enable tree                        2",
    "buffers behind tie cells                1",
    "fanout and slew buffers                 1",
    "hold buffers, delay cells               1",
    "clock buffers                           1",
    "antenna cells                           1",
    "fill cells (not logic)                  1",
    "decap cells (not logic)                 1",
    "placed standard cells                   9",
    "hold buffers, delay cells               1        16.3",
    "antenna cells                           1         5.4",
])

# Hold the layouts to no buffer behind a tie cell
check("tie buffer found", layout + ["--def", str(good_def), "--no-tie-buffers"],
      failure="1 buffers (9.1 um2) sit behind tie cells")
untied_nets = [net for net in NETS if not net.startswith("- one")] + [
    "- one ( _1_ L_HI ) ( u_unit.q_reg RESET_B ) ;",
    "- spare ( rebuffer2 X ) ;",
]
check("no tie buffer", layout + ["--def", str(write_def("untied", COMPONENTS, nets=untied_nets)), "--no-tie-buffers"],
      lines=["buffers behind tie cells                0         0.0",
             "fanout and slew buffers                 2        18.1",
             "no buffer sits behind a tie cell"])
def units(netlist):
    return ["units", "--lef", *lef, "--netlist", str(netlist), "--flat", str(flat), "--level", "tiny"]


check("good units", units(hierarchy), lines=[
    "unit                                 1        2       1",
    "tiny (own logic)                              1       0",
    "Cost of the kept borders                      0       0",
])

# Break the inputs
check("missing layout", layout + ["--def", str(work / "no_such.def")], failure="is missing")
check("cut layout", layout + ["--def", str(write_def("cut", COMPONENTS, ending=False))], failure="does not end")
check("unknown kind", layout + ["--def", str(write_def("unknown", COMPONENTS + [("spare7", "sg13g2_buf_1")]))],
      failure="is of no known kind")
check("unknown master", units(write("bad_master.v", HIERARCHY.replace("sg13g2_inv_1", "sg13g2_inverter"))),
      failure="unknown master sg13g2_inverter")

print(f"cell_counts_test: {passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
