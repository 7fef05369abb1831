#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# a case whose name starts with bad_ carries a defect, and the check must report it
parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="*")
parser.add_argument("--layers", type=int, choices=[5, 6], default=5)
parser.add_argument("--out", default=os.path.join("build", "fourstate"))
args = parser.parse_args()
if args.layers == 5:
    CASES = os.path.join("tests", "cases", "fourstate")
else:
    CASES = os.path.join("tests", "cases", f"layers{args.layers}", "fourstate")

os.chdir(ROOT)
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
design = json.load(open("design.json"))
sources = list(design["files"]) + [
    os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
    os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join("tests", "fourstate", "fourstate_top.sv"),
]
os.makedirs(args.out, exist_ok=True)
image = os.path.join(args.out, "fourstate.vvp")
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-DBVTX_LAYERS={args.layers}", "-s", "fourstate_top",
                        "-o", image] + sources,
                       capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    print("FOURSTATE FAIL the design does not compile in Icarus")
    sys.exit(1)

cases = args.cases or sorted(name[:-4] for name in os.listdir(CASES) if name.endswith(".hex"))
cases.sort(key=lambda name: name.startswith("bad_"))
failures = []
for case in cases:
    stimulus = os.path.join(CASES, case + ".hex")
    run = subprocess.run(["vvp", "-n", image, f"+stim={stimulus}"], capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(args.out, case + ".log"), "w") as handle:
        handle.write(log)
    verdicts = [line for line in log.splitlines() if line.startswith("FOURSTATE ")]
    verdict = verdicts[-1] if verdicts else "FOURSTATE FAIL no verdict"
    for line in verdicts[:6]:
        print(f"{case}: {line}")
    passed = verdict.startswith("FOURSTATE PASS")
    if case.startswith("bad_"):
        if passed:
            failures.append(f"{case}: a defective input was not reported")
        elif failures:
            print(f"{case}: not judged, a clean input fails as well")
        else:
            print(f"{case}: defect reported as intended")
    elif not passed:
        failures.append(f"{case}: {verdict}")

for failure in failures:
    print(failure)
print("fourstate: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
