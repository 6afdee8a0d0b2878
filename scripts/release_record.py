#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

LEVELS = ["push_lane", "fgp_array"]
OWN_CHECKS = ["reset-xcheck", "reset-xcheck-netlist", "scan-shift", "mbist-netlist", "flat-timing", "port-skew",
              "utilization-check", "slvt-check", "idle-power-check", "ir-check"]
SECTIONS = ["build", "signoff", "own", "bist", "power", "handoff"]


class RecordError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def minutes(seconds):
    seconds = int(seconds)
    hours, rest = divmod(seconds, 3600)
    return f"{hours} h {rest // 60:02d} min" if hours else f"{rest // 60} min {rest % 60:02d} s"


def parse_times(build):
    text = read(os.path.join(build, "signoff", "times.log")).splitlines()
    if not text or not text[0].startswith("make signoff started"):
        raise RecordError("times.log does not start with the make signoff line")
    steps = {}
    for line in text[1:]:
        match = re.fullmatch(r"(.+) (\d+) s exit (\d+)", line.strip())
        if not match:
            raise RecordError(f"times.log: unparsed line '{line}'")
        steps[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return text[0], steps


def need_step(steps, name):
    if name not in steps:
        raise RecordError(f"times.log has no step '{name}'")
    return steps[name]


def section_build(build, steps, start):
    out = ["Build", "-----", "", f"``{start}``", ""]
    rows = []
    for name in ["flow push_lane", "flow fgp_array", "signoff push_lane", "signoff fgp_array"]:
        seconds, status = need_step(steps, name)
        rows.append([name, minutes(seconds), "0" if status == 0 else f"{status} (failed)"])
    out.append(table(["Step", "Wall time", "Exit status"], rows))
    return out


def verdict_line(build, level):
    lines = [line for line in read(os.path.join(build, "signoff", f"{level}.log")).splitlines()
             if line.startswith("SIGNOFF ")]
    if not lines:
        raise RecordError(f"build/signoff/{level}.log has no verdict line")
    return lines[-1]


def report(build, level):
    try:
        return json.loads(read(os.path.join(build, "signoff", level, "report.json")))
    except json.JSONDecodeError as error:
        raise RecordError(f"report.json of {level}: {error}")


def figure(data, name):
    if name not in data["figures"]:
        raise RecordError(f"report.json of {data['name']} has no figure {name}")
    value = data["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def section_signoff(build):
    out = ["Sign-off", "--------", ""]
    rows = []
    for level in LEVELS:
        data = report(build, level)
        failed = [name for name, check in data["checks"].items() if check.get("status") == "fail"]
        rows.append([f"``{level}``", f"``{verdict_line(build, level)}``", "yes" if data["release"] else "no",
                     f"{figure(data, 'setup_slack_ns') * 1000:+.1f} ps", f"{figure(data, 'hold_slack_ns') * 1000:+.1f} ps",
                     f"{figure(data, 'power_mw'):.2f} mW", ", ".join(failed) or "none"])
    out.append(table(["Level", "Verdict", "Release bars", "Setup", "Hold", "Power", "Failed checks"], rows))
    return out


# Result lines of the clean runs, after the last negative run
def own_lines(text):
    lines = text.splitlines()
    last = max([i for i, line in enumerate(lines) if "as it must" in line] + [-1])
    keep = [line for line in lines[last + 1:]
            if re.match(r"^(PASS|FAIL|MISS|OPEN) ", line) or re.search(r"\b(PASS|FAIL)$", line)]
    return keep


def section_own(build, steps):
    out = ["Own checks", "----------", "",
           "Each check first fails on its damaged input, as its Makefile target requires; the lines below",
           "are those of the clean runs that follow, shortened to 160 characters.", ""]
    rows = []
    for check in OWN_CHECKS:
        seconds, status = need_step(steps, check)
        lines = own_lines(read(os.path.join(build, "signoff", f"{check}.log")))
        if not lines:
            raise RecordError(f"build/signoff/{check}.log has no result line after its negative runs")
        shown = "; ".join(line[:160] for line in lines[-4:])
        if check == "flat-timing":
            shown += "; " + flat_worst(build)
        rows.append([f"``make {check}``", "PASS" if status == 0 else "FAIL", minutes(seconds), shown.replace("*", r"\*")])
    out.append(table(["Check", "Result", "Wall time", "Last result lines"], rows, widths=[18, 8, 10, 64]))
    return out


def flat_worst(build):
    rows = []
    for line in read(os.path.join(build, "flat", "flat_timing.txt")).splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[2] == "flat":
            try:
                rows.append((fields[0], fields[1], float(fields[3]), float(fields[5])))
            except ValueError:
                raise RecordError(f"flat_timing.txt: unparsed line '{line}'")
    if not rows:
        raise RecordError("flat_timing.txt has no flat row")
    setup = min(rows, key=lambda row: row[2])
    hold = min(rows, key=lambda row: row[3])
    return (f"worst flat setup {setup[2]:+.1f} ps ({setup[0]}, {setup[1]}), hold {hold[3]:+.1f} ps ({hold[0]}, {hold[1]}), "
            f"over {len(rows)} mode and corner runs")


def flags_table(flags_hex):
    flags = int(flags_hex, 16)
    rows = []
    for lane in range(8):
        cells = []
        for macro in range(8):
            cells.append("fail" if flags >> (8 * lane + macro) & 1 else "pass")
        rows.append([f"``u_lane_{lane}``"] + cells)
    return table(["Partition"] + [f"macro {m}" for m in range(8)], rows)


def section_bist(build, root):
    out = ["Memory BIST on the final netlists", "---------------------------------", ""]
    clean = read(os.path.join(build, "signoff", "mbist-netlist.log"))
    top = [line for line in own_lines(clean) if line.startswith("PASS top:") or line.startswith("FAIL top:")]
    if not top:
        raise RecordError("mbist-netlist.log has no clean top result")
    match = re.search(r"done seen (\d+) clk cycles after the start, fail flags ([0-9a-f]{16})", top[-1])
    if not match:
        raise RecordError(f"mbist-netlist.log: unparsed top line '{top[-1]}'")
    cycles, flags = match.groups()
    out += [f"Clean run on the top's and the partition's final netlists: ``{top[-1]}``", "",
            f"The done flag rose {int(cycles):,} ``clk`` cycles after the start (limit 50,000). Fail flag of each macro:", "",
            flags_table(flags)]
    stuck = read(os.path.join(build, "netsim", "mbist_stuck.log"))
    planted = [line for line in stuck.splitlines() if line.startswith("STUCK ")]
    flagged = [line for line in stuck.splitlines() if line.startswith("FAIL top:")]
    if not planted or not flagged:
        raise RecordError("mbist_stuck.log lacks its STUCK or FAIL top line")
    model = read(os.path.join(root, "tests", "netlist", "fakeram7_256x32_stuck.v"))
    params = dict(re.findall(r"parameter (STUCK_\w+) = ([^;]+);", model))
    for name in ["STUCK_ADDRESS", "STUCK_BIT", "STUCK_VALUE"]:
        if name not in params:
            raise RecordError(f"the stuck model has no {name}")
    match = re.search(r"fail flags ([0-9a-f]{16})", flagged[-1])
    if not match:
        raise RecordError(f"mbist_stuck.log: unparsed line '{flagged[-1]}'")
    out += [f"Run with a planted stuck bit: ``{planted[-1]}``. The model holds bit {params['STUCK_BIT']} of address "
            f"{params['STUCK_ADDRESS']} at {params['STUCK_VALUE']}. The run reports ``{flagged[-1]}``, and its flags are:", "",
            flags_table(match.group(1)),
            "The sequencer keeps one fail flag a macro and no failing address, so the address of the stuck bit is "
            "the planted one, not a read-back.", ""]
    return out


def grab(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise RecordError(f"no {what}")
    return match.groups()


def section_power(build):
    out = ["Power", "-----", ""]
    rows = []
    for level in LEVELS:
        data = report(build, level)
        idle_log = read(os.path.join(build, "physcripts", f"idle_power_{level}.log"))
        ir_log = read(os.path.join(build, "physcripts", f"ir_scaled_{level}.log"))
        idle_line = [line for line in idle_log.splitlines() if line.startswith(("PASS idle_power", "FAIL idle_power"))]
        ir_line = [line for line in ir_log.splitlines() if line.startswith(("PASS ir_scaled", "FAIL ir_scaled"))]
        if not idle_line or not ir_line:
            raise RecordError(f"idle power or scaled IR log of {level} has no verdict line")
        push, shift = grab(r"\(push ([\d.]+), shift ([\d.]+)\)", ir_line[-1], f"push and shift power in the IR log of {level}")
        idle, idle_push, share = grab(r"idle ([\d.]+) mW over push ([\d.]+) mW of standard cells = ([\d.]+)%", idle_line[-1],
                                      f"idle figures in the idle power log of {level}")
        rows.append([f"``{level}``", f"{figure(data, 'power_mw'):.2f} mW", f"{push} mW", f"{shift} mW",
                     f"{idle} mW over {idle_push} mW ({share}%)"])
    out.append(table(["Level", "Push, sign-off (TT, workload, with macros)", "Push, standard cells (own IR run)",
                      "Shift, standard cells (own IR run)", "Idle, standard cells (own idle run)"], rows))
    out += ["At the top, the sign-off figure counts each partition with its own run's power, and the own runs'",
            "figures hold the top's own cells; the idle run's array figure is in its log line below.", ""]
    for level in LEVELS:
        idle_log = read(os.path.join(build, "physcripts", f"idle_power_{level}.log"))
        line = [line for line in idle_log.splitlines() if line.startswith(("PASS idle_power", "FAIL idle_power"))][-1]
        out += [f"- ``{line[:400]}``"]
    out.append("")
    return out


def section_handoff(build):
    text = read(os.path.join(build, "handoff", "manifest.csv")).splitlines()
    comments = [line[2:] for line in text if line.startswith("# ")]
    rows = list(csv.DictReader([line for line in text if not line.startswith("#")]))
    if not rows:
        raise RecordError("the manifest lists no file")
    out = ["Hand-off views", "--------------", "", f"``build/handoff/manifest.csv`` lists {len(rows)} files of "
           f"{sum(int(row['bytes']) for row in rows) / 1e6:.0f} MB.", ""]
    out += [f"- {line}" for line in comments]
    out.append("")
    out.append(table(["File", "Bytes", "sha256 (first 16)"],
                     [[f"``{row['file']}``", f"{int(row['bytes']):,}", f"``{row['sha256'][:16]}``"] for row in rows]))
    return out


def main():
    parser = argparse.ArgumentParser(description="Write the record of one build's sign-off runs, own checks, MBIST, power and hand-off")
    parser.add_argument("--build", default="build")
    parser.add_argument("--title", required=True)
    parser.add_argument("--intro", default="", help="a paragraph that says which build this is")
    parser.add_argument("--sections", default=",".join(SECTIONS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sections = args.sections.split(",")
    unknown = [name for name in sections if name not in SECTIONS]
    if unknown:
        parser.error(f"unknown sections: {', '.join(unknown)}")
    try:
        start, steps = parse_times(args.build)
        out = [args.title, "=" * len(args.title), "",
               f".. Generated by scripts/release_record.py from {args.build}/signoff, netsim, physcripts and handoff;",
               "   do not edit by hand.", ""]
        if args.intro:
            out += [args.intro, ""]
        if "build" in sections:
            out += section_build(args.build, steps, start)
        if "signoff" in sections:
            out += section_signoff(args.build)
        if "own" in sections:
            out += section_own(args.build, steps)
        if "bist" in sections:
            out += section_bist(args.build, root)
        if "power" in sections:
            out += section_power(args.build)
        if "handoff" in sections:
            out += section_handoff(args.build)
    except RecordError as error:
        print(f"FAIL record: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    print(f"PASS record: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
