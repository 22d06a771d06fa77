#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_peak.py    Static IR drop at 1.25 times peak draw
# ------------------------------------------------------------------
# The drop of a resistive grid is linear in its load current, so the
# drop at 1.25 times the peak is 1.25 times the drop at the peak. The
# peak is the larger of the BIST power, from the BIST activity, and
# the workload power, which is given. Where the workload is larger,
# the drop from the BIST activity is scaled by the ratio of the two.
# A failing case, the grid fed from one tap a rail:
#   make ir-peak IR_PEAK_TAPS=1

import argparse
import os
import re
import subprocess
import sys

SUPPLY_V        = 1.20
LIMIT_PCT       = 2.0
PEAK_FACTOR     = 1.25
MIN_ANNOTATED   = 0.99
RAILS           = ("VDD", "VSS")
SCOPE           = "bist_power_tb/dut"
TCL_SCRIPT      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_peak.tcl")
TIMEOUT_S       = 3600

WINDOW_LINE     = re.compile(r"^bist window: (\d+) ps to (\d+) ps, (\d+) clk cycles$", re.M)
ACTIVITY_LINE   = re.compile(r"^Activity: window ([\d.]+) ns, (\d+) nets annotated, (\d+) not found$", re.M)
TOTAL_LINE      = re.compile(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%$", re.M)
RAIL_LINE       = re.compile(r"^Rail (\w+): (\d+) taps", re.M)
NET_LINE        = re.compile(r"^Net\s*:\s*(\w+)$", re.M)
DROP_LINE       = re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$", re.M)


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError("%s %s not found" % (what, path))
    with open(path, errors="replace") as handle:
        return handle.read()


def read_window(path, closing):
    text = read_text(path, "simulation log")
    if closing not in text:
        raise CheckError("%s has no line '%s'" % (path, closing))
    found = WINDOW_LINE.findall(text)
    if len(found) != 1:
        raise CheckError("%s has %d window lines, 1 expected" % (path, len(found)))
    start, end, cycles = (int(value) for value in found[0])
    if end <= start or cycles <= 0:
        raise CheckError("%s gives an empty window" % path)
    return start, end, cycles


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError("%s not read: '%s'" % (what, text))


def run_openroad(args, spef):
    log_path = os.path.join(args.out, "openroad.log")
    environment = dict(os.environ,
                       IR_DEF=args.def_file, IR_SDC=args.sdc, IR_SPEF=spef, IR_ACTIVITY=args.saif,
                       IR_SCOPE=SCOPE, IR_OUT=args.out, IR_TAPS=str(args.taps),
                       IR_SUPPLY="%.3f" % SUPPLY_V, IR_THREADS=str(args.threads))
    command = [args.openroad, "-exit", "-threads", str(args.threads), TCL_SCRIPT]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        raise CheckError("%s not found" % args.openroad)
    except subprocess.TimeoutExpired:
        raise CheckError("openroad ran over %d s" % TIMEOUT_S)
    text = read_text(log_path, "openroad log")
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError("openroad exit %d, log %s:\n%s" % (status, log_path, tail))
    if not text.rstrip().endswith("ir_peak: done"):
        raise CheckError("%s ends before the last rail" % log_path)
    return text


def read_figures(text, window_ns):
    activity = ACTIVITY_LINE.findall(text)
    if len(activity) != 1:
        raise CheckError("no activity line in the openroad log")
    read_ns = number(activity[0][0], "activity window")
    annotated, missing = int(activity[0][1]), int(activity[0][2])
    if abs(read_ns - window_ns) > 0.001:
        raise CheckError("activity covers %.3f ns, the check run's window %.3f ns" % (read_ns, window_ns))
    if annotated == 0 or annotated < MIN_ANNOTATED * (annotated + missing):
        raise CheckError("activity found for %d nets, %d not found" % (annotated, missing))

    totals = TOTAL_LINE.findall(text)
    if len(totals) != 1:
        raise CheckError("no total line in the power report")
    power_mw = 1000.0 * number(totals[0], "total power")

    taps = dict((rail, int(count)) for rail, count in RAIL_LINE.findall(text))
    nets = NET_LINE.findall(text)
    drops = DROP_LINE.findall(text)
    if len(nets) != len(RAILS) or len(drops) != len(RAILS) or sorted(nets) != sorted(RAILS):
        raise CheckError("IR reports for %s, %d drop lines; %s expected" % (nets, len(drops), list(RAILS)))
    drop_mv = dict((net, 1000.0 * number(drop, "drop of " + net)) for net, drop in zip(nets, drops))
    for rail in RAILS:
        if rail not in taps:
            raise CheckError("no source line for %s" % rail)
        if drop_mv[rail] <= 0.0:
            raise CheckError("drop of %s is %.3f mV, no load reached the grid" % (rail, drop_mv[rail]))
    return annotated, missing, power_mw, taps, drop_mv


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times peak draw")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--sdc", required=True, help="constraints of the BIST mode")
    parser.add_argument("--spef", default="", help="parasitics of the layout, used when present")
    parser.add_argument("--saif", required=True, help="activity of the BIST window")
    parser.add_argument("--check-log", required=True, help="log of the run that reads the TAP status")
    parser.add_argument("--activity-log", required=True, help="log of the run that records the activity")
    parser.add_argument("--workload-mw", type=float, required=True, help="power of the workload")
    parser.add_argument("--taps", default="all", help="taps a rail fed, 'all' or a count")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit_mv = 10.0 * LIMIT_PCT * SUPPLY_V
    try:
        if args.taps != "all" and not (args.taps.isdigit() and int(args.taps) > 0):
            raise CheckError("taps must be 'all' or a count, not '%s'" % args.taps)
        if args.workload_mw <= 0.0:
            raise CheckError("workload power must be above 0 mW")
        for path, what in ((args.def_file, "DEF"), (args.sdc, "constraints"), (args.saif, "activity")):
            if not os.path.isfile(path):
                raise CheckError("%s %s not found" % (what, path))
        spef = args.spef if args.spef and os.path.isfile(args.spef) else ""
        start, end, cycles = read_window(args.check_log, "BIST PASS")
        if read_window(args.activity_log, "BIST STOPPED AT DONE") != (start, end, cycles):
            raise CheckError("the recorded run's window differs from the check run's")
        window_ns = (end - start) / 1000.0
        os.makedirs(args.out, exist_ok=True)
        text = run_openroad(args, spef)
        annotated, missing, bist_mw, taps, drop_mv = read_figures(text, window_ns)
    except (OSError, CheckError) as error:
        print("FAIL ir_peak: %s" % error)
        return 1

    if args.workload_mw > bist_mw:
        scale = args.workload_mw / bist_mw
        peak = "workload, %.2f mW; the BIST currents are scaled by %.4f" % (args.workload_mw, scale)
    else:
        scale = 1.0
        peak = "BIST, %.2f mW; its currents are used as they are" % bist_mw

    lines = [
        "Static IR drop at %.2f times peak draw" % PEAK_FACTOR,
        "",
        "Layout       %s" % args.def_file,
        "Parasitics   %s" % (spef or "none (%s not found), pin loads only" % (args.spef or "no SPEF given")),
        "Activity     BIST on all macros, %d clk cycles (%.3f ns) from running to done, %d nets, %d not found"
        % (cycles, window_ns, annotated, missing),
        "Power        BIST %.2f mW (typical corner), workload %.2f mW (given)" % (bist_mw, args.workload_mw),
        "Peak         %s" % peak,
        "Sources      %s" % ", ".join("%s %d tap%s" % (rail, taps[rail], "" if taps[rail] == 1 else "s")
                                      for rail in RAILS),
        "Limit        %.1f%% of %.2f V, %.2f mV" % (LIMIT_PCT, SUPPLY_V, limit_mv),
        "",
        "Rail   BIST mV   peak mV   %.2fx mV   %.2fx %%   Result" % (PEAK_FACTOR, PEAK_FACTOR),
    ]
    failed = []
    for rail in RAILS:
        at_peak = drop_mv[rail] * scale
        at_margin = at_peak * PEAK_FACTOR
        result = "PASS" if at_margin <= limit_mv else "FAIL"
        if result == "FAIL":
            failed.append(rail)
        lines.append("%-6s %7.2f   %7.2f   %8.2f   %7.3f   %s" % (rail, drop_mv[rail], at_peak, at_margin,
                                                               100.0 * at_margin / (1000.0 * SUPPLY_V), result))
    lines.append("")
    if failed:
        lines.append("FAIL ir_peak: %s over %.2f mV at %.2f times peak draw" % (" and ".join(failed), limit_mv,
                                                                               PEAK_FACTOR))
    else:
        lines.append("PASS ir_peak: every rail within %.2f mV at %.2f times peak draw" % (limit_mv, PEAK_FACTOR))

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
