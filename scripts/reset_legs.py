#!/usr/bin/env python3
"""Margin between the two legs of an APB reset that meets a settings load, at each corner."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_classes  # noqa: E402

ROOT = hold_classes.ROOT
CORNERS = hold_classes.CORNERS

# The applied copy, cleared through u_apb_reset, may change inside the window of the clk
# edge j at which the core loads it. The copy is discarded only if the leg through
# u_apb_core_reset reaches the first stage of the core's APB reset synchronizer by edge
# j + 1. With presetn launched on clk, the setup slack of the second leg and the hold
# slack of the first at edge j add up to exactly that margin, clock skew included.
TCL = r"""
proc emit {args} {
  puts [join $args \t]
}

foreach lib $::env(LEGS_LIBS) {
  read_liberty $lib
}
read_db $::env(LEGS_DB)

source $::env(BVTX_ROOT)/flow/layer_rc.tcl
source $::env(BVTX_ROOT)/flow/routing_layers.tcl
proc parasitics {} {
  if {$::env(LEGS_SPEF) ne ""} {
    read_spef $::env(LEGS_SPEF)
    return spef
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return global_routing
  }
  estimate_parasitics -placement
  return placement
}

parasitics
set ::clock_tree_built $::env(LEGS_TREE)
read_sdc $::env(LEGS_SDC)
emit PARASITICS [parasitics]

# presetn launched on clk, its own exceptions removed, and paths through the clear pins
unset_path_exceptions -from [get_ports presetn]
set_input_delay 0.0 -clock clk [get_ports presetn]
sta::set_preset_clr_arcs_enabled 1
if {$::env(LEGS_EXTRA) ne ""} {
  source $::env(LEGS_EXTRA)
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc register_pins {pattern filter} {
  set found {}
  foreach cell [get_cells -hierarchical $pattern] {
    if {![dict exists $::registers [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter $filter] {
      lappend found $pin
    }
  }
  return $found
}

set core_reset [register_pins $::env(LEGS_CORE_RESET) "direction == output"]
set apb_reset [register_pins $::env(LEGS_APB_RESET) "direction == output"]
set first_stage [register_pins $::env(LEGS_FIRST_STAGE) "lib_pin_name == D"]
set applied [register_pins $::env(LEGS_APPLIED) "direction == output"]
emit PINS core_reset [llength $core_reset]
emit PINS apb_reset [llength $apb_reset]
emit PINS first_stage [llength $first_stage]
emit PINS applied [llength $applied]
if {[llength $core_reset] == 0 || [llength $apb_reset] == 0 || [llength $first_stage] != 1 || [llength $applied] == 0} {
  emit DONE
  exit
}

# second leg: presetn through u_apb_core_reset to the synchronizer's first stage
foreach path [find_timing_paths -path_delay max -fall_from [get_ports presetn] -through $core_reset \
    -to $first_stage -group_path_count 1 -slack_max 1e30] {
  set points [get_property $path points]
  emit SECOND [get_full_name [get_property $path endpoint]] \
    [get_property [lindex $points end] arrival] [get_property $path slack]
}

# first leg: presetn through u_apb_reset and the applied copy to every clk register it reaches
foreach path [find_timing_paths -path_delay min -fall_from [get_ports presetn] -through $apb_reset \
    -through $applied -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
  set clock [get_property $path endpoint_clock]
  set points [get_property $path points]
  emit FIRST [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "none" : [get_name $clock]}] \
    [get_property [lindex $points end] arrival] [get_property $path slack]
}
emit DONE
"""

NAMES = {
    "LEGS_CORE_RESET": "u_apb_core_reset*second_stage*",
    "LEGS_APB_RESET": "u_apb_reset?second_stage*",
    "LEGS_FIRST_STAGE": "u_config_cdc?u_apb_reset_sync?first_stage*",
    "LEGS_APPLIED": "u_apb_regs?applied_settings*",
}


def fail(message):
    sys.exit(f"reset legs: {message}")


def constraints(folder):
    """The functional constraints without presetn's input delay, which this check sets
    on clk instead: a delay with a reference pin can be neither replaced nor unset."""
    source = ROOT / "constraints" / "beaumaris_vtx_func.sdc"
    lines = source.read_text().splitlines()
    kept = [line for line in lines if not re.match(r"set_input_delay .*\[get_ports presetn\]\s*$", line)]
    if len(kept) != len(lines) - 1:
        fail(f"expected one input delay line of presetn in {source}, found {len(lines) - len(kept)}")
    path = folder / "func_without_presetn_delay.sdc"
    path.write_text("\n".join(kept) + "\n")
    return path


def measure(database, corner, libraries, spef, tree, extra, threads, sdc):
    label = f"{corner} corner"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(TCL)
        script = handle.name
    environment = dict(os.environ, BVTX_ROOT=str(ROOT), PLATFORM_DIR=str(hold_classes.PLATFORM_DIR),
                       LEGS_LIBS=" ".join(str(path) for path in libraries), LEGS_DB=str(database),
                       LEGS_SPEF=spef, LEGS_TREE="1" if tree else "0", LEGS_EXTRA=extra, LEGS_SDC=str(sdc),
                       BVTX_RC_CORNER=corner, **NAMES)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                             env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out ({label})")
    finally:
        os.unlink(script)
    tail = "\n".join((run.stdout + run.stderr).splitlines()[-15:])
    if run.returncode != 0 or not run.stdout.rstrip().endswith("DONE"):
        fail(f"openroad failed ({label}):\n{tail}")

    data = {"parasitics": None, "pins": {}, "second": [], "first": []}
    for line in run.stdout.splitlines():
        if line.startswith("[ERROR"):
            fail(f"openroad ({label}): {line}")
        if line.startswith("[") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "PARASITICS":
                data["parasitics"] = fields[1]
            elif fields[0] == "PINS":
                data["pins"][fields[1]] = int(fields[2])
            elif fields[0] == "SECOND":
                data["second"].append((float(fields[3]), float(fields[2]), hold_classes.clean(fields[1])))
            elif fields[0] == "FIRST":
                if fields[2] == "clk":
                    data["first"].append((float(fields[4]), float(fields[3]), hold_classes.clean(fields[1])))
            elif fields[0] != "DONE":
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            fail(f"unparsed line from openroad ({label}): {line}")

    for key, count in data["pins"].items():
        if count == 0:
            fail(f"no pins found for {key} ({label})")
    if data["pins"].get("first_stage") != 1:
        fail(f"expected one first stage D pin, found {data['pins'].get('first_stage')} ({label})")
    if data["parasitics"] is None:
        fail(f"openroad did not say which parasitics it timed with ({label})")
    if len(data["second"]) != 1:
        fail(f"{len(data['second'])} paths of the second leg, expected 1 ({label})")
    if not data["first"]:
        fail(f"no clk register reached by the first leg ({label})")
    second = data["second"][0]
    first = min(data["first"])
    return {"corner": corner, "parasitics": spef or data["parasitics"].replace("_", "-") + " estimates",
            "second": second, "first": first, "endpoints": len(data["first"]), "margin": second[0] + first[0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="saved database, such as 6_final.odb")
    parser.add_argument("--out", required=True, help="folder for the report and the parasitics")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--extra", default="", help="Tcl file sourced after the constraints, such as a test case")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    database = Path(os.path.abspath(arguments.odb))
    if not database.is_file():
        fail(f"{database} does not exist")
    extra = os.path.abspath(arguments.extra) if arguments.extra else ""
    if extra and not Path(extra).is_file():
        fail(f"{extra} does not exist")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    libraries = hold_classes.liberty_files()
    sdc = constraints(folder)

    probe = hold_classes.openroad({"HOLD_LIBS": "", "HOLD_DB": str(database), "HOLD_PROBE": "1"}, arguments.threads,
                                  "database probe")["database"]
    stem = hold_classes.extract(database, folder, arguments.threads) if probe["routed"] else None
    results = []
    for corner in arguments.corners:
        spef = f"{stem}_{corner}.spef" if stem else ""
        if spef and not Path(spef).is_file():
            fail(f"no parasitics {spef}")
        results.append(measure(database, corner, libraries[corner], spef, probe["tree"], extra, arguments.threads,
                               sdc))

    lines = [f"APB reset legs of {database}", "clock tree built, clocks propagated" if probe["tree"]
             else "no clock tree, ideal clocks"]
    if extra:
        lines.append(f"extra constraints {extra}")
    lines += [f"{result['corner']}: {result['parasitics']}" for result in results]
    lines += ["", "presetn launched on clk; second leg setup slack at edge j + 1, first leg hold slack at edge j",
              f"{'corner':6} {'second leg':>10} {'slack':>7} {'first leg':>9} {'slack':>7} {'margin':>7}"
              "  first leg's worst endpoint (of)"]
    for result in results:
        second, first = result["second"], result["first"]
        lines.append(f"{result['corner']:6} {second[1]:10.3f} {second[0]:7.3f} {first[1]:9.3f} {first[0]:7.3f}"
                     f" {result['margin']:7.3f}  {first[2]} ({result['endpoints']})")
    worst = min(results, key=lambda result: result["margin"])
    lines += ["", f"FIGURE reset_leg_margin_ns {worst['margin']:.3f}", f"FIGURE reset_leg_corner {worst['corner']}"]
    verdict = "PASS" if worst["margin"] >= 0 else "FAIL"
    lines.append(f"reset legs: {verdict}, worst margin {worst['margin']:.3f} ns at the {worst['corner']} corner")
    text = "\n".join(lines) + "\n"
    (folder / "reset_legs.txt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
