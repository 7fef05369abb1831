#!/usr/bin/env python3
"""Clock insertion delay and skew of a database after the clock tree, by clock and group."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "beaumaris_vtx" / "base"
REPORTS = ROOT / "build" / "flow" / "reports" / "ihp-sg13g2" / "beaumaris_vtx" / "base"
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
CORNERS = {
    "slow": [PLATFORM_DIR / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib", SRAM_LIB / f"{SRAM}_slow_1p08V_125C.lib"],
    "typ": [PLATFORM_DIR / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", SRAM_LIB / f"{SRAM}_typ_1p20V_25C.lib"],
    "fast": [PLATFORM_DIR / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib", SRAM_LIB / f"{SRAM}_fast_1p32V_m55C.lib"],
}
GROUPS = ("registers", "port registers", "sram clock pins")

# One corner a session, so that a pin's arrival is that corner's. Arrivals are late ones,
# from the rising edge at the clock port, with the SDC's derates.
TCL = r"""
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
source $::env(BVTX_ROOT)/flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(CLOCK_REPORT_MODE).sdc
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# registers on port paths; resets, scan enable and test mode reach every register
set quiet_ports {rst_n presetn scan_en test_mode}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $quiet_ports} {
    lappend inputs $port
  }
}
set on_ports {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set on_ports [get_full_name $cell] 1
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master] || $master eq $::env(CLOCK_REPORT_SRAM)} continue
    set arrival "[get_property $pin arrival_max_rise] [get_property $pin slew_max]"
    puts "ARRIVAL $name registers $arrival"
    if {[dict exists $on_ports [get_full_name $cell]]} {
      puts "ARRIVAL $name {port registers} $arrival"
    }
  }
}
foreach cell [get_cells -filter "ref_name == $::env(CLOCK_REPORT_SRAM)" *] {
  set pin [get_pins [get_full_name $cell]/A_CLK]
  foreach clock [get_property $pin clocks] {
    puts "ARRIVAL [get_name $clock] {sram clock pins} [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
  }
}
"""


def measure(database, mode, corner, spef, threads):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(TCL)
        script = handle.name
    environment = dict(os.environ, BVTX_ROOT=str(ROOT), PLATFORM_DIR=str(PLATFORM_DIR),
                       CLOCK_REPORT_LIBS=" ".join(str(path) for path in CORNERS[corner]),
                       CLOCK_REPORT_DB=str(database), CLOCK_REPORT_MODE=mode,
                       CLOCK_REPORT_SPEF=str(spef or ""), CLOCK_REPORT_SRAM=SRAM)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                             env=environment, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script)
    arrivals = {}
    for line in run.stdout.splitlines():
        if not line.startswith("ARRIVAL "):
            continue
        words = line.split(maxsplit=2)
        clock, rest = words[1], words[2]
        if rest.startswith("{"):
            group, _, values = rest[1:].partition("} ")
        else:
            group, _, values = rest.partition(" ")
        arrival, slew = values.split()
        arrivals.setdefault((clock, group), []).append((float(arrival), float(slew)))
    if run.returncode != 0 or not arrivals:
        sys.exit(f"clock report: openroad failed at the {corner} corner:\n"
                 + "\n".join((run.stdout + run.stderr).splitlines()[-15:]))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=str(RESULTS / "4_cts.odb"))
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--spef", help="extracted parasitics in place of placement estimates")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--out", help="report file; default in the flow's reports")
    arguments = parser.parse_args()
    database = Path(arguments.db).resolve()
    if not database.exists():
        sys.exit(f"clock report: {database} does not exist")

    rows = []
    for corner in CORNERS:
        arrivals = measure(database, arguments.mode, corner, arguments.spef, arguments.threads)
        for clock in sorted({clock for clock, _ in arrivals}):
            for group in GROUPS:
                pins = arrivals.get((clock, group))
                if not pins:
                    continue
                values = [arrival for arrival, _ in pins]
                low, high = min(values), max(values)
                slew = max(slew for _, slew in pins)
                rows.append((clock, group, corner, len(values), low, sum(values) / len(values), high, high - low, slew))

    header = (f"{'clock':6} {'group':16} {'corner':6} {'pins':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
              f" {'slew':>7}")
    lines = [f"clock insertion delay, ns, late arrivals, and worst clock pin slew: {database.name}, "
             f"{arguments.mode} mode", header]
    for clock, group, corner, count, low, mean, high, skew, slew in rows:
        lines.append(f"{clock:6} {group:16} {corner:6} {count:5d} {low:7.3f} {mean:7.3f} {high:7.3f} {skew:7.3f}"
                     f" {slew:7.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    out = Path(arguments.out) if arguments.out else REPORTS / f"clock_{database.stem}_{arguments.mode}.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
