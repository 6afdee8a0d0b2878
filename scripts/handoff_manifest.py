import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ["push_lane", "fgp_array"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture", "mbist"]
SRAM_NOTE = "estimate: fakeram7_256x32 has one typical Liberty, read at every corner"


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "Makefile", "scripts", "flow", "constraints"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + (" with uncommitted changes" if changed else "")


# The run is stamped with its commit as it starts, and the manifest must be
# made at that same commit, so that every file's row names the scripts that wrote it.
def start(handoff):
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(os.path.join(handoff, "logs", "started"), "w") as handle:
        handle.write(f"{now}\n{commit()}\n")


def started(handoff):
    path = os.path.join(handoff, "logs", "started")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != 2:
        raise Failure(f"{path} holds no start time and commit")
    moment, revision = lines
    if revision != commit():
        raise Failure(f"the run started at {revision}, and the work tree is now at {commit()}")
    return f"make handoff started {moment}", revision


# FILES
# Each row: level, file under the handoff folder, what it is, where it comes
# from (a file of the build that it copies, or None), and the note on the SRAM.
def expected_files(handoff, level, chains):
    rows = [
        (f"{level}/{level}.gds", "GDS, streamed by the flow", f"build/{level}/6_final.gds", ""),
        (f"{level}/{level}.lef", "LEF abstract: pins, their layers, obstructions",
         f"build/{level}/views/{level}.lef" if level == "push_lane" else None, ""),
    ]
    for corner in CORNERS:
        rows.append((f"{level}/{level}_{corner}.lib", f"Liberty timing model at {corner}",
                     f"build/{level}/views/{level}_{corner}.lib" if level == "push_lane" else None, SRAM_NOTE))
    rows += [
        (f"{level}/{level}.v", "netlist without physical-only cells (fill, tap, decap)", f"build/{level}/6_final.v", ""),
        (f"{level}/{level}_physical.v", "netlist with every cell", None, ""),
        (f"{level}/{level}_pg.v", "power-aware netlist with every cell and its supply pins", None, ""),
        (f"{level}/{level}.spef", "SPEF of the final database, the one RC corner of ASAP7", f"build/{level}/6_final.spef", ""),
    ]
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"{level}/sdc/{level}_{mode}_{corner}.sdc", f"SDC of mode {mode} at {corner}", None, ""))
    rows.append((f"{level}/scan/chains.csv", "scan chain summary", None, ""))
    for bit in range(chains):
        rows.append((f"{level}/scan/{level}_chain_{bit}.csv", f"scan chain {bit} in order, traced in the final netlist", None, ""))
    return rows


# CHECKS
def signed_off(level):
    """Verdict and input hashes of the level's sign-off run."""
    path = f"build/signoff/{level}/report.json"
    if not os.path.isfile(path):
        raise Failure(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("verdict") != "PASS":
        raise Failure(f"{path} reads {report.get('verdict')}, not PASS")
    return path, report.get("inputs", {})


def check_signed_inputs(level, inputs, report):
    for path in [f"build/{level}/6_final.gds", f"build/{level}/6_final.odb", f"constraints/{level}.sdc"]:
        if path not in inputs:
            raise Failure(f"{report} lists no hash of {path}")
        if sha256(path) != inputs[path]:
            raise Failure(f"{path} is not the file that {report} judged")


# The three corners of a timing model must differ, slow above typical above
# fast, which a session with several corners loaded would not give.
def check_corners(paths, level):
    means = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % level, text):
            raise Failure(f"{path} has no cell {level}")
        values = [float(number) for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(([^)]*)\)", text)
                  for number in re.findall(r"-?[0-9.]+(?:e-?\d+)?", table)]
        if not values:
            raise Failure(f"{path} has no cell_rise or cell_fall table")
        means.append(sum(values) / len(values))
    if not means[0] > means[1] > means[2]:
        raise Failure(f"{level} Liberty delays are not slow > typical > fast: mean "
                      + ", ".join(f"{corner} {mean:.1f} ps" for corner, mean in zip(CORNERS, means)))
    return means


def check_lef(path, level):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^MACRO %s\s*$" % level, text, re.M):
        raise Failure(f"{path} has no MACRO {level}")
    if not re.search(r"^\s*OBS\b", text, re.M) or not re.search(r"^\s*PIN\b", text, re.M):
        raise Failure(f"{path} lacks pins or obstructions")


def chain_count(handoff, level):
    path = os.path.join(handoff, level, "scan", "chains.csv")
    if not os.path.isfile(path):
        return 0
    with open(path) as handle:
        return sum(1 for row in csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--start", action="store_true", help="stamp the start of a run")
    parser.add_argument("--out")
    parser.add_argument("--omit", action="append", default=[], help="a listed file taken as not written")
    args = parser.parse_args()
    if args.start:
        start(args.handoff)
        return 0
    if not args.out:
        parser.error("--out is needed")

    try:
        run, revision = started(args.handoff)
        reports = {level: signed_off(level) for level in LEVELS}
        judged = {path: (digest, report) for report, inputs in reports.values() for path, digest in inputs.items()}
        rows = []
        means = {}
        for level in LEVELS:
            report, inputs = reports[level]
            check_signed_inputs(level, inputs, report)
            chains = chain_count(args.handoff, level)
            if not chains:
                raise Failure(f"{level}/scan/chains.csv lists no chain")
            for name, kind, source, note in expected_files(args.handoff, level, chains):
                path = os.path.join(args.handoff, name)
                if name in args.omit or not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise Failure(f"{name} is missing or empty")
                digest = sha256(path)
                if source is None:
                    made = run
                else:
                    if sha256(source) != digest:
                        raise Failure(f"{name} differs from {source}")
                    if source in judged and judged[source][0] != digest:
                        raise Failure(f"{name} differs from the {source} that {judged[source][1]} judged")
                    made = f"copy of {source} ({stamp(source)}){', signed off in ' + judged[source][1] if source in judged else ''}"
                rows.append([name, os.path.getsize(path), digest, revision, made, kind, note])
            check_lef(os.path.join(args.handoff, level, f"{level}.lef"), level)
            means[level] = check_corners([os.path.join(args.handoff, level, f"{level}_{corner}.lib") for corner in CORNERS], level)
        top_report, top_inputs = reports["fgp_array"]
        for view in ["build/push_lane/views/push_lane.lef"] + [f"build/push_lane/views/push_lane_{corner}.lib" for corner in CORNERS]:
            if top_inputs.get(view) != sha256(view):
                raise Failure(f"{view} is not the view that {top_report} judged")
    except (Failure, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest: {error}")
        return 1

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Handoff of push_lane and fgp_array from their signed-off final databases, {run}, commit {revision}\n")
        handle.write("# SPEF: ASAP7 has one set of extraction rules (rcx_patterns.rules), which serves the slow and the fast "
                     "corner alike, so each level has one SPEF for every RC corner\n")
        handle.write("# Liberty: the flow's constraints (func with test_mode and scan_en free, the partition's wrapper in "
                     "bypass), no driving cells, one kit corner a session; the top reads the partition's views\n")
        handle.write("# fakeram7_256x32 ships one typical Liberty, which every corner reads: every timing view and every "
                     "power figure (sign-off power, idle power, static IR) rest on it and are estimates\n")
        handle.write("# SDC: one per sign-off mode and kit corner, written by write_sdc from constraints/LEVEL.sdc on the "
                     "final database with that corner alone loaded, as sign-off times each corner, so that each port budget "
                     "counts from a register near the mean clock arrival at that corner; read back in sta on the netlist, "
                     "SPEF and partition views above, with no helper, to the same worst slack and unconstrained endpoints\n")
        handle.write("# Scan: traced from each scan_in port through SI pins, lockup latches and buffers in the final netlist, "
                     "equal to the flow's scan_order.csv\n")
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "commit", "run", "content", "note"])
        writer.writerows(rows)
    for level, values in means.items():
        print(f"{level} Liberty mean cell delay: " + ", ".join(f"{corner} {mean:.1f} ps" for corner, mean in zip(CORNERS, values)))
    print(f"PASS manifest: {len(rows)} files, {sum(row[1] for row in rows)} bytes, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
