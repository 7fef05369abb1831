#!/usr/bin/env python3
"""Run an ORFS stage again only when the content of its inputs has changed."""

import argparse
import fcntl
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import yaml

FLOW_DIR = Path(__file__).resolve().parent
ROOT = FLOW_DIR.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = "ihp-sg13g2"
DESIGN = "beaumaris_vtx"

# stage: ORFS stage names in variables.yaml, steps, results read, results written, hooks
# A step is an ORFS target, or a script on a saved result in one mode: (script, mode, result).
STAGES = {
    "synth": (
        ["synth"],
        ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
        [],
        ["1_synth.odb", "1_synth.sdc"],
        [],
    ),
    "floorplan": (
        ["floorplan"],
        ["do-floorplan"],
        ["1_synth.odb", "1_synth.sdc"],
        ["2_floorplan.odb", "2_floorplan.sdc"],
        ["floorplan_size.tcl", "tracks.tcl", "routing_layers.tcl", "scan_replace.tcl",
         "macro_place.tcl", "pdn.tcl", "post_pdn.tcl", "supply_pins.tcl", "spare_cells.tcl",
         "layer_rc.tcl"],
    ),
    "place": (
        ["place"],
        ["do-place"],
        ["2_floorplan.odb", "2_floorplan.sdc"],
        ["3_place.odb", "3_place.sdc"],
        ["scan_stitch.tcl", "pins.tcl", "test_nets.tcl", "supply_connect.tcl", "layer_rc.tcl",
         "unit_boxes.tcl"],
    ),
    "cts": (
        ["cts"],
        ["do-4_1_cts", ("repair_mode.tcl", "shift", "4_1_cts.odb"),
         ("repair_mode.tcl", "func", "4_1_cts.odb"), "do-4_cts"],
        ["3_place.odb", "3_place.sdc"],
        ["4_cts.odb", "4_cts.sdc"],
        ["pre_cts.tcl", "post_cts.tcl", "repair_mode.tcl", "supply_connect.tcl", "layer_rc.tcl",
         "routing_layers.tcl"],
    ),
    "route": (
        ["grt", "route"],
        ["do-5_1_grt", ("repair_mode.tcl", "shift", "5_1_grt.odb"),
         ("repair_mode.tcl", "func", "5_1_grt.odb"), "do-5_2_route",
         ("repair_routed.tcl", "func", "5_2_route.odb"), ("repair_routed.tcl", "shift", "5_2_route.odb"),
         "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
        ["4_cts.odb", "4_cts.sdc"],
        ["5_route.odb", "5_route.sdc"],
        ["routing_layers.tcl", "post_grt.tcl", "repair_mode.tcl", "repair_routed.tcl", "clock_skew_eco.tcl", "extract.tcl",
         "supply_connect.tcl", "layer_rc.tcl"],
    ),
    "final": (
        ["final"],
        ["do-finish", ("supply_eco.tcl", "func", "6_final.odb"), "do-gds"],
        ["5_route.odb", "5_route.sdc"],
        ["6_final.odb", "6_final.gds"],
        ["layer_rc.tcl", "supply_eco.tcl", "extract.tcl"],
    ),
}


# the stages that read the flow's own variables
OWN_SETTINGS = {
    "BVTX_REVISION": ["synth"],
    "BVTX_CHANNEL_UNITS": ["floorplan"],
    "BVTX_SPARE_REACH": ["floorplan"],
    "BVTX_SCAN_CHAINS": ["place"],
    "BVTX_SYNC_FIRST_STAGE": ["place"],
    "BVTX_SDC": ["cts"],
    "BVTX_FUNC_SETUP_MARGIN": ["cts", "grt"],
    "BVTX_FUNC_HOLD_MARGIN": ["cts", "grt"],
    "BVTX_SHIFT_SETUP_MARGIN": ["cts", "grt"],
    "BVTX_SHIFT_HOLD_MARGIN": ["cts", "grt"],
    "BVTX_ROUTED_SETUP_MARGIN": ["route"],
    "BVTX_ROUTED_SETUP_WINDOW": ["route"],
    "BVTX_ROUTED_HOLD_MARGIN": ["route"],
    "BVTX_SCAN_HOLD_MARGIN": ["route"],
    "BVTX_ROUTED_SKEW_TARGET": ["route"],
    "BVTX_ROUTED_CLOCK_SLEW": ["route"],
    "BVTX_SRAM_CLOCK_LEAD": ["cts"],
    "BVTX_GATE_REACH": ["cts"],
    "BVTX_LEAF_REACH": ["cts"],
}


def settings(path):
    """Assignments in a makefile, joined across continuation lines."""
    text = re.sub(r"\\\n", " ", path.read_text())
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)", line)
        if match:
            found.setdefault(match.group(1), []).append(match.group(2) + " " + match.group(3).strip())
    return found


def stage_settings(stage, config, known):
    """The config lines that a stage reads: its own ORFS variables, shared ones and our own."""
    orfs_stages = STAGES[stage][0]
    chosen = []
    for name, values in sorted(config.items()):
        entry = known.get(name) or ({"stages": OWN_SETTINGS[name]} if name in OWN_SETTINGS else None)
        if entry and "stages" in entry:
            stages = entry["stages"]
            if "All stages" not in stages and not set(stages) & set(orfs_stages):
                continue
        chosen.append(name + " " + " | ".join(values))
    return chosen


# A stage's inputs are the saved database of the stage before, the hooks it sources, its
# settings in config.mk and the VAR=VALUE overrides. Their digest is kept beside the
# results, and the stage is skipped while it matches.
def digest(stage, results, overrides, layers):
    known = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    config = settings(FLOW_DIR / "config.mk")
    for name, values in settings(FLOW_DIR / f"layers{layers}.mk").items():
        config.setdefault(name, []).extend(values)
    hasher = hashlib.sha256()
    for line in stage_settings(stage, config, known):
        hasher.update(line.encode() + b"\n")
    for item in sorted(overrides):
        hasher.update(b"override " + item.encode() + b"\n")
    files = [results / name for name in STAGES[stage][2]]
    files += [FLOW_DIR / name for name in STAGES[stage][4]]
    if stage == "synth":
        files += sources(overrides)
        files.append(ROOT / "constraints" / "beaumaris_vtx_func.sdc")
    for path in files:
        if not path.exists():
            sys.exit(f"stage {stage}: input {path} is missing")
        hasher.update(str(path.name).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def sources(overrides):
    for item in overrides:
        name, _, value = item.partition("=")
        if name == "VERILOG_FILES":
            return [Path(word) for word in value.split()]
    found = sorted((ROOT / "rtl").glob("*.sv"))
    if not found:
        sys.exit("stage synth: no RTL in rtl/")
    return found


def run(stage, work, cores, overrides, force, layers):
    results = work / "results" / PLATFORM / DESIGN / "base"
    logs = work / "logs" / PLATFORM / DESIGN / "base"
    stamp = results / f".{stage}.sha256"
    wanted = digest(stage, results, overrides, layers)
    outputs = [results / name for name in STAGES[stage][3]]
    if not force and stamp.exists() and stamp.read_text().strip() == wanted \
            and all(path.exists() for path in outputs):
        print(f"{stage}: inputs unchanged, kept {outputs[0]}")
        return 0

    if stage == "synth":
        (results / "clock_period.txt").unlink(missing_ok=True)
    if stamp.exists():
        stamp.unlink()
    start = time.time()
    for step in steps(STAGES[stage][1]):
        if isinstance(step, tuple):
            script, mode, result = step
            print(f"{stage}: {script} on {result} in {mode} mode", flush=True)
            status = run_script(work, cores, overrides, script, mode, None, None, result)
        else:
            print(f"{stage}: running {' '.join(step)}", flush=True)
            status = subprocess.call(orfs(work, cores, overrides, step), env=environment())
        if status:
            break
    print(f"{stage}: {'failed' if status else 'done'} after {time.time() - start:.0f} s, logs in {logs}")
    if status:
        return status
    missing = [str(path) for path in outputs if not path.exists()]
    if missing:
        print(f"{stage}: missing results {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    return 0


def steps(sequence):
    """ORFS targets in a row as one make call, and each repair on its own."""
    targets = []
    for step in sequence:
        if isinstance(step, tuple):
            if targets:
                yield targets
                targets = []
            yield step
        else:
            targets.append(step)
    if targets:
        yield targets


def environment(**extra):
    """The caller's make variables and hooks stay out of ORFS."""
    keep = ("PATH", "HOME", "PDK_ROOT", "LANG", "LC_ALL", "TMPDIR", "USER", "TERM")
    env = {name: os.environ[name] for name in keep if name in os.environ}
    env["FLOW_HOME"] = str(FLOW_HOME)
    env.update(extra)
    return env


def orfs(work, cores, overrides, targets):
    return ["make", "-C", str(FLOW_HOME), "--no-print-directory",
            f"DESIGN_CONFIG={FLOW_DIR / 'config.mk'}", f"WORK_HOME={work}",
            f"NUM_CORES={cores}", *overrides, *targets]


def run_script(work, cores, overrides, script, mode, sdc, edit, database):
    """A script on the placed design in the ORFS environment, for one mode."""
    stem = Path(script).stem
    if database and script.startswith("repair_"):
        stem += "_" + Path(database).stem
    targets = ["run", f"RUN_SCRIPT={FLOW_DIR / script}", f"RUN_LOG_NAME_STEM={stem}_{mode}"]
    extra = {"BVTX_MODE": mode}
    if sdc:
        extra["BVTX_CHECK_SDC"] = str(Path(sdc).resolve())
    if edit:
        extra["BVTX_CHECK_EDIT"] = str(Path(edit).resolve())
    if database:
        extra["BVTX_DB"] = database
    return subprocess.call(orfs(work, cores, overrides, targets), env=environment(**extra))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=[*STAGES, "check", "report"])
    parser.add_argument("overrides", nargs="*", help="VAR=VALUE passed to ORFS")
    parser.add_argument("--work", default=str(ROOT / "build" / "flow"))
    parser.add_argument("--cores", default="8")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("--mode", choices=["func", "shift"], default="func", help="for check and report")
    parser.add_argument("--sdc", help="for check: constraints in place of the mode's")
    parser.add_argument("--edit", help="for check: Tcl sourced on the placed design first")
    parser.add_argument("--db", help="for report: a result in place of 3_place.odb, such as 4_cts.odb")
    parser.add_argument("--layers", type=int, choices=[5, 6], default=5,
                        help="the configuration: 5 for the block, 6 for the six-layer derivative")
    arguments = parser.parse_intermixed_args()
    for item in arguments.overrides:
        if "=" not in item:
            parser.error(f"{item}: expected VAR=VALUE")
        if item.startswith("BVTX_LAYERS="):
            parser.error("the layer count is set by --layers")
    arguments.overrides.insert(0, f"BVTX_LAYERS={arguments.layers}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # one flow run at a time in a work folder
    lock = open(work / ".stage.lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    if arguments.stage in ("check", "report"):
        script = {"check": "check_place.tcl", "report": "report_timing.tcl"}[arguments.stage]
        return run_script(work, arguments.cores, arguments.overrides, script, arguments.mode,
                     arguments.sdc, arguments.edit, arguments.db)
    return run(arguments.stage, work, arguments.cores, arguments.overrides, arguments.force,
               arguments.layers)


if __name__ == "__main__":
    sys.exit(main())
