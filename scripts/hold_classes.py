#!/usr/bin/env python3
"""Worst hold slack by endpoint class, in each mode and at each corner of a saved database."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "ihp-sg13g2"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
NEAR = 0.05
CLASSES = {"sram": "SRAM inputs", "scan": "scan paths", "register": "register to register",
           "output": "output ports"}
REQUIRED = {"func": ("sram", "register"), "shift": ("sram", "register", "scan")}
SRAM_OFF_MODES = ("shift",)
PATH_LIMIT = 200000

TCL = r"""
proc emit {args} {
  puts [join $args \t]
}

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# routed wires and a built tree, by query
# A tree exists once a clock net is driven by a single-input cell. Before the tree only
# the clock gates and the test clock mux drive clock nets.
set routed 0
set tree 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {!$routed && [$net getWire] ne "NULL"} {
    set routed 1
  }
  set driver [$net getFirstOutput]
  if {$tree || [$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  set inputs 0
  foreach term [[[$driver getInst] getMaster] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set tree [expr {$inputs == 1}]
}
emit DATABASE $routed $tree
if {$::env(HOLD_PROBE) eq "1"} {
  emit DONE
  exit
}

source $::env(BVTX_ROOT)/flow/layer_rc.tcl
source $::env(BVTX_ROOT)/flow/routing_layers.tcl
proc parasitics {} {
  if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    return spef
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return global_routing
  }
  estimate_parasitics -placement
  return placement
}

# The SDC picks its port reference from the propagated tree, so the parasitics come first.
# Estimates leave out the port loads that the SDC sets after them, so the parasitics are
# read again after it.
parasitics
set ::clock_tree_built $tree
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(HOLD_MODE).sdc
emit PARASITICS [parasitics]

# drivers without parasitics, of which only those with loads matter
if {$::env(HOLD_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [$block findBTerm $name]
    if {$driver eq "NULL"} {
      set driver [$block findITerm $name]
    }
    if {$driver eq "NULL"} {
      emit ERROR "no driver $name of the unannotated list"
      continue
    }
    set loads 0
    if {[$driver getNet] ne "NULL"} {
      foreach pin [[$driver getNet] getITerms] {
        incr loads [$pin isInputSignal]
      }
      foreach port [[$driver getNet] getBTerms] {
        incr loads [expr {[$port getIoType] eq "OUTPUT"}]
      }
    }
    emit UNANNOTATED $name $loads
  }
}

# memory enables of the macros, which a mode can hold at 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set enable [get_pins -quiet "[$inst getName]/A_MEN"]
  set value [expr {$enable eq "" ? "none" : [sta::pin_sim_logic_value $enable]}]
  emit MACRO [$inst getName] [$master getName] $value
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# worst hold path of every endpoint
set paths [find_timing_paths -path_delay min -group_path_count $::env(HOLD_PATH_LIMIT) \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
if {[llength $paths] >= $::env(HOLD_PATH_LIMIT)} {
  emit ERROR "[llength $paths] hold paths, the limit of the search: endpoints may be missing"
}
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_name [get_property $path endpoint_clock]]
  if {[$pin is_top_level_port]} {
    emit ENDPOINT [get_full_name $pin] port port port 0 $clock $slack $start
    continue
  }
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[get_property $inst is_clock_gate]} {
    set kind gate
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set kind register
  } else {
    set kind other
  }
  set scan [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
  emit ENDPOINT [get_full_name $pin] $kind [$master getName] [get_property $pin lib_pin_name] $scan \
    $clock $slack $start
}
emit DONE
"""


def fail(message):
    sys.exit(f"hold classes: {message}")


def clean(name):
    return name.replace("\\", "")


def liberty_files():
    """Each corner's Liberty files as flow/config.mk lists them."""
    path = ROOT / "flow" / "config.mk"
    if not path.is_file():
        fail(f"no {path}")
    known = {"PLATFORM_DIR": str(PLATFORM_DIR), "PDK_ROOT": str(PDK_ROOT)}
    for line in path.read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(:=|\?=|=)\s*(.*)", line)
        if match and not (match.group(2) == "?=" and match.group(1) in known):
            known[match.group(1)] = match.group(3).split("#")[0].strip()

    def expand(value, depth=0):
        def lookup(match):
            if match.group(1) not in known or depth > 10:
                fail(f"{path}: cannot expand $({match.group(1)})")
            return expand(known[match.group(1)], depth + 1)
        return re.sub(r"\$\((\w+)\)", lookup, value)

    files = {}
    for corner in CORNERS:
        name = f"{corner.upper()}_LIB_FILES"
        if name not in known:
            fail(f"{path} sets no {name}")
        files[corner] = [Path(item) for item in expand(known[name]).split()]
        if not any(item.name.startswith(SRAM) for item in files[corner]):
            fail(f"{name} in {path} has no Liberty file of {SRAM}")
        for item in files[corner]:
            if not item.is_file():
                fail(f"no Liberty file {item} ({name})")
    return files


def openroad(environment, threads, label):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(TCL)
        script = handle.name
    environment = dict(os.environ, BVTX_ROOT=str(ROOT), PLATFORM_DIR=str(PLATFORM_DIR),
                       HOLD_PATH_LIMIT=str(PATH_LIMIT), **environment)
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
    return parse(run.stdout, label)


def parse(text, label):
    data = {"database": None, "parasitics": None, "endpoints": {}, "macros": []}
    for line in text.splitlines():
        if line.startswith("[ERROR"):
            fail(f"openroad ({label}): {line}")
        if line.startswith("[") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "DATABASE":
                data["database"] = {"routed": fields[1] == "1", "tree": fields[2] == "1"}
            elif fields[0] == "PARASITICS":
                data["parasitics"] = fields[1]
            elif fields[0] == "UNANNOTATED":
                if int(fields[2]):
                    fail(f"{fields[1]} drives {fields[2]} pins without parasitics ({label})")
            elif fields[0] == "MACRO":
                name, master, enable = fields[1:4]
                data["macros"].append((clean(name), master, enable))
            elif fields[0] == "ENDPOINT":
                pin, kind, master, term, scan, clock, slack, start = fields[1:9]
                pin = clean(pin)
                slack = float(slack)
                # an endpoint of both clocks keeps its worse path
                known = data["endpoints"].get(pin)
                if known is None or slack < known["slack"]:
                    data["endpoints"][pin] = {"kind": kind, "master": master, "term": term, "scan": scan == "1",
                                              "clock": clock, "slack": slack, "start": clean(start)}
            elif fields[0] == "ERROR":
                fail(f"{fields[1]} ({label})")
            elif fields[0] != "DONE":
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            fail(f"unparsed line from openroad ({label}): {line}")
    if data["database"] is None:
        fail(f"openroad did not describe the database ({label})")
    return data


def endpoint_class(endpoint):
    kind, master, term = endpoint["kind"], endpoint["master"], endpoint["term"]
    if kind == "port":
        return "output"
    if kind == "macro" and master == SRAM:
        return "sram"
    if kind == "register" and endpoint["scan"] and term == "SCD":
        return "scan"
    # latches, reset removal, scan enables and clock gate enables count with the flops
    if kind in ("register", "gate"):
        return "register"
    return None


def summary(members):
    slack, pin, start = min(members)
    return {"count": len(members), "slack": slack, "near": sum(1 for value, _, _ in members if value < NEAR),
            "pin": pin, "start": start}


def measure(database, mode, corner, libraries, spef, threads):
    label = f"{mode} mode, {corner} corner"
    data = openroad({"HOLD_LIBS": " ".join(str(path) for path in libraries), "HOLD_DB": str(database),
                     "HOLD_PROBE": "0", "HOLD_MODE": mode, "HOLD_SPEF": spef, "BVTX_RC_CORNER": corner},
                    threads, label)
    if data["parasitics"] is None:
        fail(f"openroad did not say which parasitics it timed with ({label})")

    classes = defaultdict(list)
    pins = defaultdict(list)
    for pin, endpoint in data["endpoints"].items():
        key = endpoint_class(endpoint)
        if key is None:
            fail(f"endpoint {pin} ({endpoint['master']}) fits no class ({label})")
        classes[key].append((endpoint["slack"], pin, endpoint["start"]))
        pins[(key, re.sub(r"\[\d+\]$", "", endpoint["term"]))].append((endpoint["slack"], pin, endpoint["start"]))

    enables = [enable for _, master, enable in data["macros"] if master == SRAM]
    if not enables:
        fail(f"no {SRAM} in the database ({label})")
    untimed = {}
    for key in REQUIRED[mode]:
        if classes[key]:
            continue
        # Test mode holds the memory enable of every SRAM at 0, and the SRAM's input checks
        # apply only with it at 1, so shift times no SRAM input.
        if key == "sram" and mode in SRAM_OFF_MODES and set(enables) == {"0"}:
            untimed[key] = f"not timed, A_MEN held at 0 on all {len(enables)} SRAMs"
            continue
        fail(f"no {CLASSES[key]} among the hold endpoints ({label})")
    return {"mode": mode, "corner": corner, "parasitics": spef or data["parasitics"].replace("_", "-") + " estimates",
            "classes": {key: summary(classes[key]) for key in CLASSES if classes[key]}, "untimed": untimed,
            "pins": {key: summary(members) for key, members in pins.items()}, "endpoints": data["endpoints"]}


def report(database, tree, results):
    lines = [f"hold slack by endpoint class of {database}",
             "clock tree built, clocks propagated" if tree else "no clock tree, ideal clocks"]
    lines += [f"{result['mode']} {result['corner']}: {result['parasitics']}" for result in results]
    near = f"< {NEAR}"
    lines += ["", f"{'mode':5} {'corner':6} {'class':20} {'endpoints':>9} {'worst':>7} {near:>6}"
                  "  worst endpoint (from)"]
    for result in results:
        start = f"{result['mode']:5} {result['corner']:6}"
        for key in CLASSES:
            if key in result["untimed"]:
                lines.append(f"{start} {CLASSES[key]:20} {0:9d} {'-':>7} {'-':>6}  {result['untimed'][key]}")
            elif key in result["classes"]:
                item = result["classes"][key]
                lines.append(f"{start} {CLASSES[key]:20} {item['count']:9d} {item['slack']:7.3f} {item['near']:6d}"
                             f"  {item['pin']} ({item['start']})")

    lines += ["", "by endpoint pin",
              f"{'mode':5} {'corner':6} {'class':20} {'pin':10} {'endpoints':>9} {'worst':>7} {near:>6}"
              "  worst endpoint"]
    for result in results:
        order = sorted(result["pins"].items(), key=lambda item: (list(CLASSES).index(item[0][0]), item[1]["slack"]))
        for (key, term), item in order:
            lines.append(f"{result['mode']:5} {result['corner']:6} {CLASSES[key]:20} {term:10} {item['count']:9d}"
                         f" {item['slack']:7.3f} {item['near']:6d}  {item['pin']}")

    # figures
    worst = [(item["slack"], result["mode"], result["corner"], key)
             for result in results for key, item in result["classes"].items()]
    lines += ["", f"FIGURE hold_slack_ns {min(worst)[0]:.3f}"]
    for mode in dict.fromkeys(result["mode"] for result in results):
        slack, _, corner, key = min(entry for entry in worst if entry[1] == mode)
        lines += [f"FIGURE hold_slack_ns_{mode} {slack:.3f}", f"FIGURE hold_owner_{mode} {key}"]
        for corner in dict.fromkeys(result["corner"] for result in results):
            lines.append(f"FIGURE hold_slack_ns_{mode}_{corner} "
                         f"{min(entry for entry in worst if entry[1:3] == (mode, corner))[0]:.3f}")
        for key in CLASSES:
            entries = [entry for entry in worst if entry[1] == mode and entry[3] == key]
            if entries:
                lines.append(f"FIGURE hold_slack_ns_{mode}_{key} {min(entries)[0]:.3f}")
    return "\n".join(lines) + "\n"


def extract(database, folder, threads):
    stem = folder / database.stem
    environment = dict(os.environ, BVTX_DB_PATH=str(database), BVTX_SPEF_STEM=str(stem),
                       PLATFORM_DIR=str(PLATFORM_DIR))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                              str(ROOT / "flow" / "extract.tcl")], env=environment, capture_output=True, text=True,
                             timeout=3600)
    except subprocess.TimeoutExpired:
        fail("extraction timed out")
    if run.returncode != 0:
        fail("extraction failed:\n" + "\n".join((run.stdout + run.stderr).splitlines()[-15:]))
    return stem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="saved database, such as 6_final.odb")
    parser.add_argument("--out", required=True, help="folder for the report, the endpoint lists and the parasitics")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    database = Path(os.path.abspath(arguments.odb))
    if not database.is_file():
        fail(f"{database} does not exist")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files()

    # parasitics: extracted on a routed database, estimated before
    written = database.stat().st_mtime_ns
    probe = openroad({"HOLD_LIBS": "", "HOLD_DB": str(database), "HOLD_PROBE": "1"}, arguments.threads,
                     "database probe")["database"]
    stem = extract(database, folder, arguments.threads) if probe["routed"] else None
    for corner in arguments.corners:
        if stem and not Path(f"{stem}_{corner}.spef").is_file():
            fail(f"no parasitics {stem}_{corner}.spef")

    # one corner a session, since the SDC's port references follow every loaded corner
    results = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            result = measure(database, mode, corner, libraries[corner], f"{stem}_{corner}.spef" if stem else "",
                             arguments.threads)
            results.append(result)
            with open(folder / f"endpoints_{mode}_{corner}.tsv", "w") as handle:
                for pin, endpoint in sorted(result["endpoints"].items()):
                    handle.write(f"{pin}\t{endpoint_class(endpoint)}\t{endpoint['clock']}\t{endpoint['slack']:.6f}"
                                 f"\t{endpoint['start']}\n")

    if database.stat().st_mtime_ns != written:
        fail(f"{database} was written again during the measurement")

    text = report(database, probe["tree"], results)
    print(text, end="")
    (folder / "hold_classes.txt").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
