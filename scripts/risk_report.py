"""Known-risk figures from the logs of scripts/risk_report.sh and a sign-off run."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

INSERTION_LIMIT = 350.0
MODES = ("func_a", "func_b")
CORNERS = ("slow", "fast")
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SOURCE = {"func_a": "clk_a at 1.125 GHz", "func_b": "clk_b at 1.024 GHz"}
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "sdu.limits.toml"


class Missing(Exception):
    pass


def read_log(path):
    if not path.exists():
        raise Missing(f"no log {path}")
    return path.read_text(errors="replace").splitlines()


def risk_lines(logs, mode, corner, block, tag):
    lines = read_log(logs / f"risk.{mode}.{corner}.log")
    for line in lines:
        if line.startswith(f"risk_report: FAIL {block}:") or line.startswith("risk_report: FAIL, could not run"):
            raise Missing(f"{mode} {corner}: {line}")
    if f"risk_report: {block} done" not in lines:
        raise Missing(f"{mode} {corner}: the {block} block did not finish, see risk.{mode}.{corner}.log")
    return [line for line in lines if line.startswith(tag + " ")]


def match(pattern, line):
    found = re.match(pattern, line)
    if not found:
        raise Missing(f"unparsed line: {line}")
    return found.groups()


# 1. clock to the macros at both ends
def clock_ends(logs):
    print("Macro clock pins, clk_core, without derates (scripts/clock_tree.tcl); "
          "estimates, since the pins' load comes from the macros' typical-only views")
    for mode in MODES:
        for corner in CORNERS:
            lines = read_log(logs / f"clock.{mode}.{corner}.log")
            if not any(re.match(r"clock_tree: (PASS|FAIL, \d+ clocks over a limit)$", line) for line in lines):
                raise Missing(f"clock_tree did not finish in {mode} {corner}, see clock.{mode}.{corner}.log")
            clock = None
            macros = []
            insertion = None
            for line in lines:
                if line.startswith("PATH ") and not line.startswith("PATH  "):
                    clock = line.split()[1]
                elif line.startswith("MACRO ") and clock == "clk_core":
                    pin, arrival, x = match(r"MACRO\s+(\S+)\s+([-\d.]+)\s+x\s+([-\d.]+)$", line)
                    macros.append((float(x), float(arrival), pin))
                elif re.match(rf"ROW {mode}\s+{corner}\s+clk_core\s", line):
                    insertion = float(line.split()[5])
            if not macros or insertion is None:
                raise Missing(f"no MACRO or ROW lines for clk_core in {mode} {corner}")
            macros.sort()
            print(f"\n{mode} {corner}: {len(macros)} macro clock pins, insertion of clk_core {insertion:.1f} ps")
            print(f"  {'x um':>7} {'arrival ps':>10}  pin")
            for x, arrival, pin in macros:
                print(f"  {x:7.1f} {arrival:10.1f}  {pin}")
            for side, x_end in (("westmost", macros[0][0]), ("eastmost", macros[-1][0])):
                x, arrival, pin = max((m for m in macros if abs(m[0] - x_end) < 0.05), key=lambda m: m[1])
                verdict = "within" if arrival <= INSERTION_LIMIT else "OVER"
                print(f"  {side} macro at x {x:.1f} um: {arrival:.1f} ps against {INSERTION_LIMIT:.0f} ps, "
                      f"{INSERTION_LIMIT - arrival:+.1f} ps, {verdict} ({pin})")


# 2. clk_a and clk_b ahead of the mux
def branches(logs):
    print("Port to mux without derates; mean register arrival with the SDC's derates, as the port budgets take it")
    print(f"\n  {'corner':6} {'mode':6} {'source':6} {'port-gate um':>11} {'gate CLK ps':>11} {'mux Y ps':>8} "
          f"{'mean clk_core ps':>16}")
    table = {}
    for corner in CORNERS:
        for mode in MODES:
            figures = {}
            for line in risk_lines(logs, mode, corner, "branch", "BRANCH"):
                if line.startswith("BRANCH mean "):
                    figures["mean"] = float(match(r"BRANCH mean clk_core ([-\d.]+)$", line)[0])
                elif line.startswith("BRANCH port "):
                    source, x, y = match(r"BRANCH port (\S+) at ([-\d.]+) ([-\d.]+)$", line)
                    figures["port"] = (float(x), float(y))
                    figures["source"] = source
                else:
                    label, source, pin, arrival, x, y = match(
                        r"BRANCH (gate|mux) (\S+) (\S+) ([-\d.]+) at ([-\d.]+) ([-\d.]+)$", line)
                    figures[label] = float(arrival)
                    figures[label + " at"] = (float(x), float(y))
            if set(figures) != {"mean", "port", "gate", "gate at", "mux", "mux at", "source"}:
                raise Missing(f"{mode} {corner}: BRANCH lines incomplete")
            table[mode, corner] = figures
            distance = sum(abs(p - q) for p, q in zip(figures["port"], figures["gate at"]))
            print(f"  {corner:6} {mode:6} {figures['source']:6} {distance:11.1f} {figures['gate']:11.1f} "
                  f"{figures['mux']:8.1f} {figures['mean']:16.1f}")
    print()
    for corner in CORNERS:
        a, b = table["func_a", corner], table["func_b", corner]
        gate = b["gate"] - a["gate"]
        mux = b["mux"] - a["mux"]
        mean = b["mean"] - a["mean"]
        print(f"  {corner}: clk_b minus clk_a {gate:+.1f} ps at the gates, {mux:+.1f} ps at the mux output, "
              f"{mean:+.1f} ps in the mean register arrival")
        print(f"  {'':6}cost: {abs(mean):.1f} ps of skew at every port in the mode that the neighbours' clocks "
              f"do not match")
    print("\n  Each mode's SDC counts the port budgets from its own mean register arrival, so neither mode's timing")
    print("  shows the difference. A later clock in the unit takes it from setup on the outputs and from hold")
    print("  on the inputs, an earlier one from hold on the outputs and from setup on the inputs.")


# 3. FFT macros along the strip
def fft(logs):
    lines = risk_lines(logs, "func_a", "slow", "fft", "FFT")
    if not lines:
        raise Missing("no FFT lines")
    rows = []
    for line in lines:
        macro, master, slack, pin, x0, y0, end, x1, y1, length = match(
            r"FFT (\S+) (\S+) slack ([-\d.]+) from (\S+) at ([-\d.]+) ([-\d.]+) to (\S+) at ([-\d.]+) ([-\d.]+) "
            r"length ([-\d.]+)$", line)
        rows.append((float(x0), macro, master, float(slack), end, float(length)))
    rows.sort()
    print("func_a, slow corner, worst setup path through each regfile's read data "
          "(estimate: typical-only macro view, derated 10%)")
    print(f"\n  {'pin x um':>8} {'slack ps':>8} {'length um':>9}  macro, endpoint")
    for x, macro, master, slack, end, length in rows:
        print(f"  {x:8.1f} {slack:8.1f} {length:9.1f}  {macro} ({master})")
        print(f"  {'':28}-> {end}")
    worst = min(rows, key=lambda row: row[3])
    longest = max(rows, key=lambda row: row[5])
    print(f"\n  worst {worst[3]:.1f} ps at {worst[1]}; longest {longest[5]:.1f} um from {longest[1]}")


# 4. rotator phase recurrence
def phase(logs):
    lines = risk_lines(logs, "func_a", "slow", "phase", "PHASE")
    if len(lines) != 2:
        raise Missing(f"expected two PHASE lines, found {len(lines)}")
    print("func_a, slow corner, worst setup path from each 32-bit phase accumulator to itself\n")
    for line in lines:
        name, slack, start, end, kind = match(r"PHASE (\S+) slack ([-\d.]+) start (\S+) end (\S+) (\S+)$", line)
        print(f"  {name:8} {float(slack):7.1f} ps  {start} -> {end}{' (estimate)' if kind == 'estimate' else ''}")


# 5. hold
def hold(logs, reports):
    print("Worst hold slack with the mode's SDC as it stands\n")
    buffers = set()
    for mode, corner in (("shift", "slow"), ("shift", "fast"), ("func_a", "fast"), ("func_b", "fast")):
        lines = risk_lines(logs, mode, corner, "hold", "HOLD")
        paths = [line for line in lines if line.startswith("HOLD slack ")]
        counts = [line for line in lines if line.startswith("HOLD buffers ")]
        if len(paths) != 1 or len(counts) != 1:
            raise Missing(f"{mode} {corner}: HOLD lines incomplete")
        slack, start, end, kind = match(r"HOLD slack ([-\d.]+) start (\S+) end (\S+) (\S+)$", paths[0])
        buffers.add(counts[0][len("HOLD buffers "):])
        key = f"hold_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
        signed = [f"{name} {report['figures'][key] * 1000:.1f} ps" for name, report in reports if key in report["figures"]]
        print(f"  {mode:6} {corner:4} {float(slack):7.1f} ps  {start} -> {end}"
              f"{' (estimate)' if kind == 'estimate' else ''}")
        print(f"  {'':12}sign-off: {', '.join(signed) if signed else 'not in the report'}")
        resets = risk_lines(logs, mode, corner, "hold", "RESET")
        if len(resets) != (2 if mode == "shift" else 0):
            raise Missing(f"{mode} {corner}: {len(resets)} RESET lines")
        for line in resets:
            port, slack, start, end, kind = match(r"RESET (\S+) slack ([-\d.]+) start (\S+) end (\S+) (\S+)$", line)
            print(f"  {'':12}from {port}: {float(slack):.1f} ps to {end}")
    if len(buffers) != 1:
        raise Missing(f"the sessions count different hold buffers: {buffers}")
    total, *masters = buffers.pop().split()
    print(f"\n  hold buffers inserted by repair (instances hold<N>): {total} ({' '.join(masters)})")


# 6. SLVT share, static drop and power
def share_drop_power(logs, reports):
    lines = read_log(logs / "vt_share.log")
    if not any(re.match(r"vt_share: (PASS|FAIL, SLVT share over the limit)$", line) for line in lines):
        raise Missing("vt_share.tcl did not finish, see vt_share.log")
    share = [line for line in lines if line.startswith("SLVT share: ")]
    if len(share) != 1:
        raise Missing("no SLVT share line")
    print(f"  {share[0]} (scripts/vt_share.tcl)")

    signed = {}
    for name, report in reports:
        check = report["checks"].get("ir")
        if not check or check.get("status") not in ("pass", "fail", "open"):
            raise Missing(f"{name}: the ir check did not run")
        estimate = " (estimate: typical-only macro power)" if any(
            "estimate" in note for note in report["checks"].get("power", {}).get("notes", [])) else ""
        drops = [item for item in check["items"] if item["name"].startswith("drop/")]
        if not drops:
            raise Missing(f"{name}: the ir check has no drop per rail")
        for item in drops:
            percent, limit, millivolts, where, x, y = match(
                r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
            print(f"  static drop {item['name'][5:]}: {float(percent):.2f}% ({millivolts} mV), limit {limit}%, "
                  f"worst at {where} ({x}, {y}) um, {name}{estimate}")
        check = report["checks"].get("power")
        if not check or check.get("status") not in ("pass", "fail", "open"):
            raise Missing(f"{name}: the power check did not run")
        totals = [item for item in check["items"] if item["name"] == "total"]
        if len(totals) != 1:
            raise Missing(f"{name}: the power check has no total")
        milliwatts, run, mode, corner = match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)",
                                              totals[0]["text"])
        figures = report["figures"]
        signed[name] = (mode, corner, figures.get("power_mw", float(milliwatts)), figures.get("macro_power_mw"),
                        run, estimate)

    # The sign-off adds each macro's specified supply, power.macro_mw, to the
    # Liberty figure, so the same sum is given beside report_power's.
    specified = tomllib.loads(LIMITS.read_text()).get("power", {}).get("macro_mw", {})
    own = {mode: workload_power(logs, mode) for mode in MODES}
    for mode in MODES:
        figures = own[mode]
        unknown = sorted(set(figures["macros"]) - set(specified))
        if unknown:
            raise Missing(f"no power.macro_mw in {LIMITS.name} for {', '.join(unknown)}")
        figures["specified"] = sum(count * specified[master] for master, count in figures["macros"].items())
        estimate = " (estimate: typical-only macro views)" if figures["macro"] > 0 else ""
        print(f"  power {mode}: {figures['total']:.1f} mW (macros {figures['macro']:.1f} mW) from report_power, "
              f"{figures['total'] + figures['specified']:.1f} mW with power.macro_mw ({figures['specified']:.1f} mW) "
              f"added, workload on {SOURCE[mode]} (clk_sel {figures['select']}) at TT, {figures['share']}% of "
              f"{figures['pins']} pins annotated, risk.{mode}.typical.log{estimate}")
    for name, (mode, corner, milliwatts, macro, run, estimate) in signed.items():
        macro_text = f", macros {macro:.1f} mW" if macro is not None else ""
        print(f"  sign-off power {mode}: {milliwatts:.1f} mW{macro_text}, workload {run} at {corner}, "
              f"{name}{estimate}")
        if mode in own and corner == "TT":
            for label, figure in (("report_power", own[mode]["total"]),
                                  ("with power.macro_mw", own[mode]["total"] + own[mode]["specified"])):
                difference = figure - milliwatts
                print(f"  {'':10}{mode} {label} minus the sign-off's: {difference:+.1f} mW "
                      f"({100 * difference / milliwatts:+.1f}%)")


def workload_power(logs, mode):
    lines = read_log(logs / "activity.log")
    runs = [line for line in lines if line.startswith(f"power_activity: {mode} ")]
    if len(runs) != 1:
        failures = "; ".join(line for line in lines if line.startswith("power_activity: FAIL"))
        raise Missing(f"no passing workload run of {mode} in activity.log{': ' + failures if failures else ''}")
    select, saif = match(r"power_activity: \S+ test workload: \d+ cycles, \d+ events, clk_sel (\d), (\S+)$", runs[0])
    if int(select) != MODES.index(mode):
        raise Missing(f"the {mode} workload ran with clk_sel {select}")
    lines = risk_lines(logs, mode, "typical", "power", "POWER")
    activity = [line for line in lines if line.startswith("POWER activity ")]
    reports = [line for line in lines if line.startswith("POWER json ")]
    macros = [line.split()[2:] for line in lines if line.startswith("POWER macros ")]
    if len(activity) != 1 or len(reports) != 1 or len(macros) != 1 or len(macros[0]) % 2:
        raise Missing(f"{mode} typical: POWER lines incomplete")
    file, annotated, pins, share = match(r"POWER activity (\S+) annotated (\d+) of (\d+) pins ([\d.]+)%$",
                                         activity[0])
    if Path(file).resolve() != Path(saif).resolve():
        raise Missing(f"{mode}: the power session read {file}, the workload wrote {saif}")
    groups = json.loads(reports[0][len("POWER json "):])
    return {"total": 1000 * groups["Total"]["total"], "macro": 1000 * groups["Macro"]["total"],
            "share": share, "pins": pins, "select": select,
            "macros": {master: int(count) for master, count in zip(macros[0][::2], macros[0][1::2])}}


def read_reports(folders, odb):
    digest = hashlib.sha256(Path(odb).read_bytes()).hexdigest()
    reports = []
    for folder in folders:
        path = Path(folder) / "report.json"
        if not path.exists():
            raise Missing(f"no {path}")
        report = json.loads(path.read_text())
        read = [value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")]
        if digest not in read:
            raise Missing(f"the sign-off run in {folder} read another database than {odb}")
        reports.append((Path(folder).name, report))
    return reports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    args = parser.parse_args()

    try:
        reports = read_reports(args.signoff, args.odb)
        failed_reports = None
    except Missing as error:
        reports = []
        failed_reports = str(error)

    blocks = [
        ("1. Clock from the north middle to the macros at both ends", lambda: clock_ends(args.logs)),
        ("2. clk_a and clk_b ahead of the mux", lambda: branches(args.logs)),
        ("3. FFT read data along the strip", lambda: fft(args.logs)),
        ("4. Rotator phase recurrence", lambda: phase(args.logs)),
        ("5. Hold in shift and at FF", lambda: hold(args.logs, reports)),
        ("6. SLVT share, static drop and power", lambda: share_drop_power(args.logs, reports)),
    ]
    failed = []
    for title, block in blocks:
        print(f"\n== {title}\n")
        try:
            if failed_reports and title.startswith("6."):
                raise Missing(failed_reports)
            block()
        except (Missing, KeyError, ValueError, OSError) as error:
            print(f"risk_report: FAIL, block {title[0]} not computed: {error}")
            failed.append(title[0])
    print()
    if failed:
        print(f"risk_report: FAIL, blocks {', '.join(failed)} not computed")
        return 1
    print("risk_report: every block computed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
