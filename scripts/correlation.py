#!/usr/bin/env python3
"""Compare the flow's routed timing with sign-off's timing of the same database, endpoint by endpoint."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SIGNOFF_CONFIG = ROOT / "signoff/beaumaris_vtx.toml"
FLOW_CONFIG = ROOT / "flow/config.mk"
CHECKS = [("setup", "slow", "max"), ("hold", "fast", "min")]
SESSION_THREADS = 2

# Record kinds of sign-off's sta.tsv. Those in READ are parsed field by field, the others
# are known and left out. A kind outside both fails, so a change of format is seen.
READ = {"slack", "worst", "reference", "end"}
KNOWN = {"call", "cell", "cell_arc", "clock", "diode", "loaded", "macro_pin", "nearest", "port",
         "register", "sdc", "sink", "width", "warning"}

# The flow's repair_routed.tcl up to its first timing report: the corner parasitics and
# then the SDC, as the routed repair reads them. The read order stays open so that an
# earlier order can be timed too, and the corners so that a gap can be split by cause.
SESSION_TCL = r"""
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORRELATION_DB)
source $::env(LAYER_PARASITICS_FILE)

proc corner_parasitics {} {
  foreach corner [get_scenes] {
    read_spef -corner $corner $::env(CORRELATION_SPEF)_$corner.spef
  }
}

if {$::env(CORRELATION_ORDER) eq "parasitics_first"} {
  corner_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
if {$::env(CORRELATION_ORDER) eq "sdc_first"} {
  corner_parasitics
}
write_sdc $::env(CORRELATION_TABLE).sdc

set out [open $::env(CORRELATION_TABLE) w]
proc emit {args} { puts $::out [join $args \t] }

foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock is_generated]
}

# clock arrival at the reference pins of the port budgets
foreach name [split $::env(CORRELATION_PINS) \n] {
  if {$name eq ""} continue
  set pin [get_pins $name]
  foreach corner [get_scenes] {
    emit arrival $corner $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
}

foreach {corner side} $::env(CORRELATION_CHECKS) {
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set port [expr {[[$end pin] is_top_level_port] || [[get_property $end startpoint] is_top_level_port]}]
    emit slack $corner $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
      [get_full_name [$end pin]] $port
  }
}
emit end
close $out
"""

# session: corners loaded, read order, checks timed
SESSIONS = {
    "flow": (None, "parasitics_first", CHECKS),
    "slow_alone": ("slow", "parasitics_first", [CHECKS[0]]),
    "fast_alone": ("fast", "parasitics_first", [CHECKS[1]]),
}


class Failure(Exception):
    pass


def endpoint(name):
    # Sign-off renames the tree builder's escaped slashes before it extracts.
    return name.replace("\\/", "/")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def orfs_variables(names):
    command = ["make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={FLOW_CONFIG}",
               *[f"print-{name}" for name in names]]
    result = subprocess.run(command, capture_output=True, text=True, env=orfs_environment())
    found = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            found[name] = value.strip()
    missing = [name for name in names if name not in found]
    if result.returncode or missing:
        raise Failure(f"ORFS gave no {', '.join(missing) or 'variables'} for {FLOW_CONFIG}: {result.stderr.strip()}")
    return found


def orfs_environment(**extra):
    keep = ("PATH", "HOME", "PDK_ROOT", "LANG", "LC_ALL", "TMPDIR", "USER", "TERM")
    environment = {name: os.environ[name] for name in keep if name in os.environ}
    environment["FLOW_HOME"] = str(FLOW_HOME)
    environment.update(extra)
    return environment


def read_signoff_table(path, side):
    """Worst slack of each endpoint on one side, and the reference pins, from sta.tsv."""
    slacks, references, worst, errors = {}, {}, None, []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                errors.append(f"{where}: a line after the end record")
                continue
            if kind not in READ:
                if kind not in KNOWN:
                    errors.append(f"{where}: unknown record '{kind}'")
                continue
            try:
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in ("max", "min"):
                        raise ValueError
                    if fields[1] != side:
                        continue
                    name, slack = endpoint(fields[5]), float(fields[4])
                    slacks[name] = min(slack, slacks.get(name, slack))
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in ("max", "min"):
                        raise ValueError
                    if fields[1] == side:
                        worst = float(fields[2])
                elif kind == "reference":
                    if len(fields) != 4:
                        raise ValueError
                    references[fields[1]] = (endpoint(fields[2]), float(fields[3]))
                else:
                    if len(fields) != 1:
                        raise ValueError
                    ended = True
            except ValueError:
                errors.append(f"{where}: unparsed {kind} line: {line.rstrip()}")
    if not ended:
        errors.append(f"{path}: no end record, the table is cut short")
    if worst is None:
        errors.append(f"{path}: no worst {side} slack")
    elif slacks and abs(min(slacks.values()) - worst) > 1e-6:
        errors.append(f"{path}: the worst {side} slack {worst} is not the least endpoint slack {min(slacks.values())}")
    if not slacks:
        errors.append(f"{path}: no {side} endpoint slacks")
    return slacks, references, errors


def read_signoff(folder, modes):
    tables, errors = {}, []
    for mode in modes:
        for check, corner, side in CHECKS:
            matches = sorted((folder / "timing" / mode).glob(f"{corner}_*"))
            if len(matches) != 1:
                errors.append(f"{folder}/timing/{mode}: {len(matches)} folders of the {corner} corner, expected one")
                continue
            table, log = matches[0] / "sta.tsv", matches[0] / "sta.log"
            if not table.is_file() or not log.is_file():
                errors.append(f"{matches[0]}: no sta.tsv or sta.log")
                continue
            if "SCRIPT FINISHED" not in log.read_text(errors="replace"):
                errors.append(f"{log}: the timing session did not finish")
            slacks, references, table_errors = read_signoff_table(table, side)
            errors += table_errors
            tables[mode, check] = {"corner": matches[0].name, "slacks": slacks, "references": references}
    return tables, errors


def check_inputs(folder, database, sdcs):
    report = folder / "report.json"
    if not report.is_file():
        return [f"{report}: missing"], None
    inputs = json.loads(report.read_text()).get("inputs", {})
    errors = []
    odb = sha256(database)
    if odb not in [digest for name, digest in inputs.items() if name.endswith(".odb")]:
        errors.append(f"{report}: sign-off timed another database than {database}")
    for sdc in sdcs:
        name = str(sdc.relative_to(ROOT))
        if inputs.get(name) != sha256(sdc):
            errors.append(f"{report}: {name} differs from the one sign-off read")
    return errors, odb


def run_session(work, name, mode, sdc, spef_stem, database, pins):
    only, order, checks = SESSIONS[name]
    table = work / f"{mode}_{name}.tsv"
    table.unlink(missing_ok=True)
    overrides = [f"CORNERS={only}"] if only else []
    command = ["make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={FLOW_CONFIG}",
               f"WORK_HOME={work / 'orfs'}", f"NUM_CORES={SESSION_THREADS}", *overrides, "run",
               f"RUN_SCRIPT={work / 'session.tcl'}", f"RUN_LOG_NAME_STEM={mode}_{name}"]
    environment = orfs_environment(
        CORRELATION_DB=str(database), CORRELATION_SPEF=str(spef_stem), CORRELATION_SDC=str(sdc),
        CORRELATION_ORDER=order, CORRELATION_TABLE=str(table), CORRELATION_PINS="\n".join(pins),
        CORRELATION_CHECKS=" ".join(f"{corner} {side}" for _, corner, side in checks))
    log = work / f"{mode}_{name}.log"
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if status or errors or not table.is_file():
        raise Failure(f"{log}: session {mode} {name} failed: {'; '.join(errors[:3]) or f'exit {status}'}")
    return read_session_table(table, checks)


def read_session_table(path, checks):
    slacks = {(corner, side): {} for _, corner, side in checks}
    roles, ports, clocks, arrivals, ended = {}, {}, {}, {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 7 and (fields[1], fields[2]) in slacks \
                    and fields[6] in ("0", "1"):
                name, slack = endpoint(fields[5]), float(fields[4])
                found = slacks[fields[1], fields[2]]
                if name not in found or slack < found[name]:
                    found[name] = slack
                    roles[fields[1], name] = fields[3]
                    ports[fields[1], name] = fields[6] == "1"
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = fields[2] == "1"
            elif fields[0] == "arrival" and len(fields) == 5:
                arrivals[fields[1], endpoint(fields[2])] = (float(fields[3]) + float(fields[4])) / 2
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise Failure(f"{path}: no end record, the session stopped early")
    return {"slacks": slacks, "roles": roles, "ports": ports, "clocks": clocks, "arrivals": arrivals,
            "references": reference_pins(Path(f"{path}.sdc"))}


def reference_pins(sdc):
    pins = {}
    pattern = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].* -reference_pin \[get_pins \{([^}]*)\}\]")
    for line in sdc.read_text().splitlines():
        match = pattern.search(line)
        if match:
            pins.setdefault(match[1], set()).add(endpoint(match[2]))
    return {clock: sorted(found) for clock, found in pins.items()}


def compare_parasitics(flow_spef, signoff_spef):
    """Lines that differ once the date, the divider and escaped slashes are set aside."""
    differing = 0
    with open(flow_spef) as flow, open(signoff_spef) as signoff:
        for left, right in zip(flow, signoff, strict=False):
            if left == right or left.startswith(("*DATE", "*DIVIDER")):
                continue
            if endpoint(left) != right:
                differing += 1
        differing += sum(1 for _ in flow) + sum(1 for _ in signoff)
    return differing


def git_revision():
    revision = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.split("\n")
    files = sorted(line[3:] for line in changed if line.strip())
    return revision, files


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def ps(value):
    return f"{value * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=Path, help="routed database, such as 6_final.odb")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder of the same database")
    parser.add_argument("--layout-run", required=True, help="name of the flow run that made the database")
    parser.add_argument("--signoff-run", required=True, help="name of the sign-off run")
    parser.add_argument("--work", type=Path, default=ROOT / "build/correlation")
    parser.add_argument("--out", type=Path, default=ROOT / "runs/correlation.rst")
    parser.add_argument("--count", type=int, default=20, help="endpoints listed per mode and check")
    parser.add_argument("--tolerance-ps", type=float, default=3.0, help="gap that needs no cause")
    parser.add_argument("--jobs", type=int, default=2, help=f"sessions at once, {SESSION_THREADS} threads each")
    arguments = parser.parse_args()
    try:
        correlate(arguments)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"correlation: {line}", file=sys.stderr)
        return 1
    return 0


def correlate(arguments):
    database, folder = arguments.odb.resolve(), arguments.signoff.resolve()
    modes = [mode["name"] for mode in tomllib.loads(SIGNOFF_CONFIG.read_text()).get("mode", [])]
    sdcs = {mode: ROOT / f"constraints/beaumaris_vtx_{mode}.sdc" for mode in modes}
    errors = [f"{sdc}: missing" for sdc in sdcs.values() if not sdc.is_file()]

    # sign-off's own tables
    signoff, table_errors = read_signoff(folder, modes)
    errors += table_errors
    if errors:
        raise Failure("\n".join(errors))
    if not database.is_file():
        raise Failure(f"{database}: missing")
    input_errors, digest = check_inputs(folder, database, sdcs.values())
    if input_errors:
        raise Failure("\n".join(input_errors))

    # corner parasitics as the flow extracts them
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    variables = orfs_variables(["CORNERS", "PLATFORM_DIR"])
    corners = variables["CORNERS"].split()
    if [corner for _, corner, _ in CHECKS if corner not in corners]:
        raise Failure(f"the flow loads the corners {corners}, not both of {[corner for _, corner, _ in CHECKS]}")
    spef_stem = work / "spef/route"
    spef_stem.parent.mkdir(exist_ok=True)
    extraction = work / "extract.log"
    with open(extraction, "w") as handle:
        status = subprocess.call(
            ["openroad", "-no_init", "-no_splash", "-threads", str(SESSION_THREADS), "-exit",
             str(ROOT / "flow/extract.tcl")], stdout=handle, stderr=subprocess.STDOUT,
            env={**os.environ, "BVTX_DB_PATH": str(database), "BVTX_SPEF_STEM": str(spef_stem),
                 "PLATFORM_DIR": variables["PLATFORM_DIR"]})
    missing = [corner for corner in corners if not Path(f"{spef_stem}_{corner}.spef").is_file()]
    if status or missing:
        raise Failure(f"{extraction}: extraction failed (exit {status}, no SPEF of {missing})")
    parasitics = {}
    for corner in corners:
        named = sorted((folder / "parasitics").glob(f"{corner}_*.spef"))
        if len(named) != 1:
            raise Failure(f"{folder}/parasitics: {len(named)} SPEF files of the {corner} corner, expected one")
        parasitics[corner] = compare_parasitics(f"{spef_stem}_{corner}.spef", named[0])

    # the flow's session and those that split its gaps
    (work / "session.tcl").write_text(SESSION_TCL)
    signoff_pins = {mode: sorted({pin for check, _, _ in CHECKS
                                  for pin, _ in signoff[mode, check]["references"].values()}) for mode in modes}
    sessions = {}
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = {(mode, name): pool.submit(run_session, work, name, mode, sdcs[mode], spef_stem, database,
                                          signoff_pins[mode])
                for mode in modes for name in ("flow",)}
        for key, job in jobs.items():
            sessions[key] = job.result()
        jobs = {}
        for mode in modes:
            pins = sorted(set(signoff_pins[mode]).union(
                *[found for found in sessions[mode, "flow"]["references"].values()]))
            for name in ("slow_alone", "fast_alone"):
                jobs[mode, name] = pool.submit(run_session, work, name, mode, sdcs[mode], spef_stem, database,
                                               pins)
        for key, job in jobs.items():
            sessions[key] = job.result()

    results, errors = {}, []
    for mode in modes:
        for check, corner, side in CHECKS:
            flow = sessions[mode, "flow"]["slacks"][corner, side]
            alone = sessions[mode, f"{corner}_alone"]["slacks"][corner, side]
            theirs = signoff[mode, check]["slacks"]
            for label, found in (("sign-off", theirs), (f"the session of the {corner} corner alone", alone)):
                if set(flow) - set(found):
                    names = sorted(set(flow) - set(found))
                    errors.append(f"{mode} {check}: {len(names)} endpoints of the flow missing from {label}'s "
                                  f"timing, such as {names[0]}")
                if set(found) - set(flow):
                    names = sorted(set(found) - set(flow))
                    errors.append(f"{mode} {check}: {len(names)} endpoints of {label} missing from the flow's "
                                  f"timing, such as {names[0]}")
            if errors:
                continue
            steps = {name: (flow[name] - theirs[name], flow[name] - alone[name], alone[name] - theirs[name])
                     for name in flow}
            ours = sorted(flow, key=lambda name: (flow[name], name))[:arguments.count]
            worst_theirs = sorted(theirs, key=lambda name: (theirs[name], name))[:arguments.count]
            widest = max(steps, key=lambda name: (abs(steps[name][0]), name))
            results[mode, check] = {
                "corner": corner, "signoff_corner": signoff[mode, check]["corner"],
                "rows": [(name, flow[name], theirs[name], *steps[name][1:]) for name in ours],
                "roles": sessions[mode, "flow"]["roles"], "flow_worst": flow[ours[0]],
                "signoff_worst": theirs[worst_theirs[0]], "overlap": len(set(ours) & set(worst_theirs)),
                "widest": (widest, *steps[widest]), "endpoints": len(steps),
                "over": [name for name, step in steps.items() if abs(step[0]) * 1000 > arguments.tolerance_ps],
                "ports": sessions[mode, "flow"]["ports"],
                "largest": [max(abs(step[index]) for step in steps.values()) for index in range(3)],
                "extremes": (min(step[0] for step in steps.values()), max(step[0] for step in steps.values())),
                "references": [sessions[mode, name]["references"] for name in
                               ("flow", f"{corner}_alone")]
                + [{clock: [pin] for clock, (pin, _) in signoff[mode, check]["references"].items()}],
                "arrivals": sessions[mode, f"{corner}_alone"]["arrivals"],
                "generated": sorted(clock for clock, generated in sessions[mode, "flow"]["clocks"].items()
                                    if generated),
            }
    if errors:
        raise Failure("\n".join(sorted(set(errors))))

    text = report(arguments, digest, corners, parasitics, modes, results)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    for (mode, check), result in results.items():
        name, gap = result["widest"][:2]
        top = max(result["rows"], key=lambda row: abs(row[1] - row[2]))
        print(f"{mode:5} {check:5} largest gap {ps(top[1] - top[2])} ps in the {arguments.count} worst, "
              f"{ps(gap)} ps over {result['endpoints']} endpoints ({name})")
    print(f"written {arguments.out}")


def causes(result, tolerance):
    """Sentences on what splits the flow from sign-off, for one mode and check."""
    gap, corners, rest = (value * 1000 for value in result["largest"])
    corner = result["corner"]
    flow_pins, alone_pins, signoff_pins = result["references"]
    if gap <= tolerance:
        return [f"Every one of the {result['endpoints']} endpoints agrees with sign-off within {tolerance:g} ps."]
    at_ports = sum(result["ports"][corner, name] for name in result["over"])
    sentences = [f"{len(result['over'])} of the {result['endpoints']} endpoints differ from sign-off by more "
                 f"than {tolerance:g} ps, by up to {gap:.1f} ps, and "
                 + ("every one of them" if at_ports == len(result["over"]) else f"{at_ports} of them")
                 + " lies on a path that starts or ends at a port."]
    sentences.append(f"Loading both corners in one session moves no endpoint by more than {corners:.1f} ps."
                     if corners <= tolerance else
                     f"Loading both corners in one session accounts for up to {corners:.1f} ps, since the "
                     "port budgets count from the register nearest the mean clock arrival, and with both "
                     "corners loaded that register is picked at both corners together.")
    if rest > tolerance:
        sentences.append(f"A session of the {corner} corner alone with the parasitics read first still "
                         f"differs from sign-off by up to {rest:.1f} ps, which neither step explains.")
    else:
        sentences.append(f"A session of the {corner} corner alone with the parasitics read first, as "
                         "sign-off times, gives sign-off's slack at every endpoint"
                         + (" to the femtosecond." if rest < 0.0015 else f" within {rest:.3f} ps."))
    for clock in sorted(signoff_pins):
        ours, theirs = flow_pins.get(clock, []), signoff_pins[clock]
        if ours == theirs:
            continue
        times = [result["arrivals"].get((corner, pin)) for pin in ours + theirs]
        detail = ""
        if len(ours) == 1 and None not in times:
            detail = (f", and the {corner} corner's clock reaches them at {times[0]:.3f} and "
                      f"{times[1]:.3f} ns (mean of early and late arrival)")
        sentences.append(f"For ``{clock}`` the flow takes ``{', '.join(ours)}`` as the reference pin and "
                         f"sign-off ``{', '.join(theirs)}``{detail}.")
        alone = alone_pins.get(clock, [])
        if alone and alone != theirs:
            sentences.append(f"The {corner} corner alone picks ``{', '.join(alone)}``, not sign-off's pin.")
    return sentences


def paragraph(text):
    return textwrap.fill(text, width=92, break_long_words=False, break_on_hyphens=False)


def report(arguments, digest, corners, parasitics, modes, results):
    revision, changed = git_revision()
    changed = [name for name in changed if name.startswith(("flow/", "constraints/"))]
    tolerance = arguments.tolerance_ps
    command = (f"python3 scripts/correlation.py --odb {arguments.odb} --signoff {arguments.signoff} "
               f"--layout-run {arguments.layout_run} --signoff-run {arguments.signoff_run}")
    if arguments.count != 20:
        command += f" --count {arguments.count}"
    if arguments.tolerance_ps != 3.0:
        command += f" --tolerance-ps {arguments.tolerance_ps:g}"
    extraction = ("agree line for line at every corner" if not any(parasitics.values()) else
                  "differ in " + ", ".join(f"{count} lines at the {corner} corner"
                                           for corner, count in parasitics.items() if count))
    generated = sorted({clock for result in results.values() for clock in result["generated"]})
    lines = [
        "Timing correlation with sign-off",
        "================================",
        "",
        paragraph(f"The routed database of flow run ``{arguments.layout_run}`` is timed as the flow's "
                  f"routed repair times it and compared, endpoint by endpoint, with sign-off run "
                  f"``{arguments.signoff_run}``'s timing of the same database. This file is generated by "
                  "``scripts/correlation.py`` and is not edited by hand."),
        "",
        paragraph("The flow's session loads the corners " + " and ".join(f"``{corner}``" for corner in corners)
                  + " together, reads the corner SPEF files that ``flow/extract.tcl`` writes and then the "
                  "mode's SDC after ``set ::clock_tree_built 1``, as ``flow/repair_routed.tcl`` does, and "
                  "times with propagated clocks. "
                  "Sign-off's slacks are its own, read from ``sta.tsv`` of each mode and corner in its "
                  "timing folder, which lists every endpoint. A gap is the flow's slack less sign-off's, "
                  "so a positive gap means that the flow is the more optimistic."),
        "",
        paragraph("To find the cause of a gap, the database is timed once more with each corner in a "
                  "session of its own, parasitics first, as sign-off times. The columns *corners* and "
                  "*rest* (ps) are the steps from the flow's session to that session, and from there to "
                  "sign-off. That session only explains gaps, and none of its slacks stands in for "
                  "sign-off's."),
        "",
        "Inputs",
        "------",
        "",
        *table(["input", "value"], [
            ["database", f"``{arguments.odb}`` (sha256 {digest[:12]}), run ``{arguments.layout_run}``"],
            ["sign-off output", f"``{arguments.signoff}``, run ``{arguments.signoff_run}``"],
            ["commit", revision + (f", with local changes in {', '.join(changed)}" if changed else "")],
        ]),
        "",
        "It was made with:",
        "",
        ".. code-block:: text",
        "",
        f"   {command}",
        "",
        paragraph(f"The flow's extraction and sign-off's {extraction}, once the date, the hierarchy "
                  "divider and the escaped slashes in the clock tree's names are set aside. "
                  + ("No mode creates a generated clock." if not generated else
                     f"Generated clocks: {', '.join(generated)}.")),
        "",
        "Summary",
        "-------",
        "",
    ]
    rows = []
    for (mode, check), result in results.items():
        top = max(result["rows"], key=lambda row: abs(row[1] - row[2]))
        rows.append([mode, check, result["signoff_corner"], f"{result['flow_worst']:.3f}",
                     f"{result['signoff_worst']:.3f}", ps(top[1] - top[2]), ps(result["extremes"][1]),
                     ps(result["extremes"][0]), f"{result['overlap']} of {arguments.count}"])
    lines += table(["mode", "check", "corner", "flow worst (ns)", "sign-off worst (ns)",
                    f"largest gap, {arguments.count} worst (ps)", "most optimistic (ps)",
                    "most pessimistic (ps)", "worst endpoints shared"], rows)
    lines += ["", paragraph("The optimistic and pessimistic gaps are taken over every endpoint. Gaps "
                            f"within {tolerance:g} ps need no cause. The largest gap of each mode and "
                            "check, by size, is:"), ""]
    rows = [[mode, check, f"``{result['widest'][0]}``", *(ps(step) for step in result["widest"][1:])]
            for (mode, check), result in results.items()]
    lines += table(["mode", "check", "endpoint", "gap (ps)", "corners", "rest"], rows)

    for mode in modes:
        for check, corner, side in CHECKS:
            result = results[mode, check]
            title = f"{mode}, {check} at the {corner} corner"
            lines += ["", title, "-" * len(title), "", paragraph(" ".join(causes(result, tolerance))), ""]
            rows = [[f"``{name}``", result["roles"].get((corner, name), ""), f"{flow:.4f}", f"{theirs:.4f}",
                     ps(flow - theirs), ps(corners_step), ps(rest)]
                    for name, flow, theirs, corners_step, rest in result["rows"]]
            lines += table(["endpoint", "check", "flow (ns)", "sign-off (ns)", "gap (ps)",
                            "corners", "rest"], rows)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
