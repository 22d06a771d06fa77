#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_peak.py    Static IR drop at 1.25 times peak draw
# ------------------------------------------------------------------
# Power and IR drop are solved for the BIST activity and for two
# windows of the workload, its event phase and its group phase, each
# from its own SAIF, and the largest power is the peak. The
# drop of a resistive grid is linear in its load current, so the drop
# at 1.25 times the peak is 1.25 times the peak run's own drop.
# Every solve is at the slow corner of the targets, with the slow
# libraries' power at 1.08 V and 125 C.
# A failing case, the grid fed from one tap a rail:
#   make ir-peak IR_PEAK_TAPS=1

import argparse
import os
import re
import subprocess
import sys
import time

CORNER          = "slow"
CORNER_TITLE    = "slow corner, 1.08 V, 125 C"
SUPPLY_V        = 1.08
LIMIT_PCT       = 2.0
PEAK_FACTOR     = 1.25
MIN_ANNOTATED   = 0.99
RAILS           = ("VDD", "VSS")
TCL_SCRIPT      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_peak.tcl")
TIMEOUT_S       = 3600

ACTIVITY_LINE   = re.compile(r"^Activity: window ([\d.]+) ns, (\d+) nets annotated, (\d+) not found$", re.M)
TOTAL_LINE      = re.compile(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100\.0%$", re.M)
RAIL_LINE       = re.compile(r"^Rail (\w+): (\d+) taps", re.M)
NET_LINE        = re.compile(r"^#+ IR report #+\nNet\s*:\s*(\w+)$", re.M)
DROP_LINE       = re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$", re.M)
FIGURE_LINE     = re.compile(r"^FIGURE (\w+) ([\d.]+)$", re.M)


# ==================================================================
# Activity runs
# ==================================================================
# Each activity comes from two runs of the simulator. The check run
# must print its pass line and the recorded run its stop line, and
# both must print the same window.
# A workload window also names the bench's count of its beats and the
# FIGURE lines of its edges, which must agree with it.
class Run:
    def __init__(self, name, title, scope, window, passed, stopped, failed, counted=None, figures=()):
        self.name    = name
        self.title   = title
        self.scope   = scope
        self.window  = re.compile(window, re.M)
        self.passed  = passed
        self.stopped = stopped
        self.failed  = failed
        self.counted = re.compile(counted, re.M) if counted else None
        self.figures = figures


BIST = Run("BIST", "all macros, running to done", "bist_power_tb/dut",
           r"^bist window: (\d+) ps to (\d+) ps, (\d+) clk cycles$",
           "BIST PASS", "BIST STOPPED AT DONE", "BIST failed")
# At another clock than 120 MHz, the main bench's idle BIST run, whose
# window the bench prints as FIGURE lines too
BIST_MAIN = Run("BIST", "bench's idle BIST run, all macros", "bist_window_tb/bench/dut",
                r"^bist window: (\d+) ps to (\d+) ps, (\d+) clk cycles$",
                "BENCH PASS", "BIST STOPPED AT WINDOW END", "BENCH FAIL",
                figures=("bist_start_ns", "bist_end_ns"))
WORKLOAD = Run("workload", "first to last event before mark", "workload_power_tb/bench/dut",
               r"^workload window: (\d+) ps to (\d+) ps, (\d+) clk cycles, (\d+) event beats$",
               "BENCH PASS", "WORKLOAD STOPPED AT LAST EVENT", "BENCH FAIL",
               r"check ok: workload: (\d+) event beats before the mark$",
               ("workload_start_ns", "workload_end_ns"))
GROUPS = Run("groups", "first to last group after mark", "workload_power_tb/bench/dut",
             r"^groups window: (\d+) ps to (\d+) ps, (\d+) clk cycles, (\d+) group records$",
             "BENCH PASS", "WORKLOAD STOPPED AT LAST GROUP", "BENCH FAIL",
             r"check ok: workload: (\d+) group records after the mark$",
             ("groups_start_ns", "groups_end_ns"))


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError("%s %s not found" % (what, path))
    with open(path, errors="replace") as handle:
        return handle.read()


def read_window(run, path, closing):
    text = read_text(path, "simulation log")
    if not re.search("^%s" % re.escape(closing), text, re.M):
        raise CheckError("%s has no line '%s'" % (path, closing))
    if run.failed in text:
        raise CheckError("%s reports '%s'" % (path, run.failed))
    found = run.window.findall(text)
    if len(found) != 1:
        raise CheckError("%s has %d window lines, 1 expected" % (path, len(found)))
    window = tuple(int(value) for value in found[0])
    start, end, cycles = window[:3]
    if end <= start or cycles <= 0:
        raise CheckError("%s gives an empty window" % path)
    return window, text


def check_windows(run, folder):
    window, text = read_window(run, os.path.join(folder, "check.log"), run.passed)
    if read_window(run, os.path.join(folder, "activity.log"), run.stopped)[0] != window:
        raise CheckError("the recorded %s run's window differs from its check run's" % run.name)
    if run.counted:
        counted = run.counted.findall(text)
        if len(counted) != 1 or int(counted[0]) != window[3]:
            raise CheckError("the bench counted %s for the %s window, which holds %d"
                             % (" and ".join(counted) or "nothing", run.name, window[3]))

    # The bench's own window figures, which the sign-off power run can
    # take, must bound the same stretch to the picosecond.
    if run.figures:
        figures = dict(FIGURE_LINE.findall(text))
        for name, edge in zip(run.figures, window[:2]):
            if name not in figures:
                raise CheckError("%s has no FIGURE %s" % (folder, name))
            if abs(round(float(figures[name]) * 1000.0) - edge) > 1:
                raise CheckError("FIGURE %s %s differs from the window edge at %d ps"
                                 % (name, figures[name], edge))
    return window


# ==================================================================
# OpenROAD
# ==================================================================
def start_openroad(args, run, folder, sdc, spef, threads):
    log_path = os.path.join(folder, "openroad.log")
    environment = dict(os.environ,
                       IR_DEF=args.def_file, IR_SDC=sdc, IR_SPEF=spef,
                       IR_ACTIVITY=os.path.join(folder, "activity.saif"), IR_SCOPE=run.scope, IR_OUT=folder,
                       IR_TAPS=str(args.taps), IR_CORNER=CORNER, IR_SUPPLY="%.3f" % SUPPLY_V,
                       IR_THREADS=str(threads))
    command = [args.openroad, "-exit", "-threads", str(threads), TCL_SCRIPT]
    with open(log_path, "w") as log:
        try:
            return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL)
        except FileNotFoundError:
            raise CheckError("%s not found" % args.openroad)


def finish_openroad(process, folder, deadline):
    log_path = os.path.join(folder, "openroad.log")
    try:
        status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError("openroad ran over %d s, log %s" % (TIMEOUT_S, log_path))
    text = read_text(log_path, "openroad log")
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError("openroad exit %d, log %s:\n%s" % (status, log_path, tail))
    if not text.rstrip().endswith("ir_peak: done"):
        raise CheckError("%s ends before the last rail" % log_path)
    return text


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError("%s not read: '%s'" % (what, text))


def read_figures(name, text, window_ns):
    activity = ACTIVITY_LINE.findall(text)
    if len(activity) != 1:
        raise CheckError("no activity line in the %s openroad log" % name)
    read_ns = number(activity[0][0], "activity window")
    annotated, missing = int(activity[0][1]), int(activity[0][2])
    if abs(read_ns - window_ns) > 0.001:
        raise CheckError("%s activity covers %.3f ns, its check run's window %.3f ns" % (name, read_ns, window_ns))
    if annotated == 0 or annotated < MIN_ANNOTATED * (annotated + missing):
        raise CheckError("%s activity found for %d nets, %d not found" % (name, annotated, missing))

    totals = TOTAL_LINE.findall(text)
    if len(totals) != 1:
        raise CheckError("no total line in the %s power report" % name)
    power_mw = 1000.0 * number(totals[0], "total power")
    if power_mw <= 0.0:
        raise CheckError("%s power is %.3f mW" % (name, power_mw))

    taps = dict((rail, int(count)) for rail, count in RAIL_LINE.findall(text))
    nets = NET_LINE.findall(text)
    drops = DROP_LINE.findall(text)
    if len(nets) != len(RAILS) or len(drops) != len(RAILS) or sorted(nets) != sorted(RAILS):
        raise CheckError("%s IR reports for %s, %d drop lines; %s expected" % (name, nets, len(drops), list(RAILS)))
    drop_mv = dict((net, 1000.0 * number(drop, "drop of " + net)) for net, drop in zip(nets, drops))
    for rail in RAILS:
        if rail not in taps:
            raise CheckError("no source line for %s in the %s run" % (rail, name))
        if drop_mv[rail] <= 0.0:
            raise CheckError("%s drop of %s is %.3f mV, no load reached the grid" % (name, rail, drop_mv[rail]))
    return {"nets": annotated, "missing": missing, "power_mw": power_mw, "taps": taps, "drop_mv": drop_mv}


# ==================================================================
# Check
# ==================================================================
def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times peak draw")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spef", default="", help="parasitics of the layout, used when present")
    parser.add_argument("--bist", required=True, help="folder of the BIST runs")
    parser.add_argument("--bist-sdc", required=True, help="constraints of the BIST mode")
    parser.add_argument("--bist-bench", choices=("power", "main"), default="power",
                        help="BIST window from the BIST power bench, or from the main bench's idle run")
    parser.add_argument("--workload", required=True, help="folder of the workload runs over its event window")
    parser.add_argument("--groups", required=True, help="folder of the workload runs over its group window")
    parser.add_argument("--workload-sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--taps", default="all", help="taps a rail fed, 'all' or a count")
    parser.add_argument("--threads", type=int, default=4, help="threads of both solves together")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit_mv = 10.0 * LIMIT_PCT * SUPPLY_V
    runs = ((BIST if args.bist_bench == "power" else BIST_MAIN, args.bist, args.bist_sdc), (WORKLOAD, args.workload, args.workload_sdc),
            (GROUPS, args.groups, args.workload_sdc))
    processes = []
    try:
        if args.taps != "all" and not (args.taps.isdigit() and int(args.taps) > 0):
            raise CheckError("taps must be 'all' or a count, not '%s'" % args.taps)
        if args.threads < len(runs):
            raise CheckError("at least %d threads are needed, one for each solve" % len(runs))
        spef = args.spef if args.spef and os.path.isfile(args.spef) else ""
        windows = {}
        for run, folder, sdc in runs:
            for path, what in ((args.def_file, "DEF"), (sdc, "constraints"),
                               (os.path.join(folder, "activity.saif"), "activity")):
                if not os.path.isfile(path):
                    raise CheckError("%s %s not found" % (what, path))
            windows[run.name] = check_windows(run, folder)
        os.makedirs(args.out, exist_ok=True)

        # The solves run at once, the threads shared between them.
        deadline = time.monotonic() + TIMEOUT_S
        for run, folder, sdc in runs:
            processes.append(start_openroad(args, run, folder, sdc, spef, args.threads // len(runs)))
        results = {}
        for (run, folder, sdc), process in zip(runs, processes):
            text = finish_openroad(process, folder, deadline)
            start, end = windows[run.name][:2]
            results[run.name] = read_figures(run.name, text, (end - start) / 1000.0)
    except (OSError, CheckError) as error:
        for process in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
        print("FAIL ir_peak: %s" % error)
        return 1

    peak_run = max((run for run, folder, sdc in runs), key=lambda run: results[run.name]["power_mw"])
    peak = results[peak_run.name]
    taps = peak["taps"]

    lines = [
        "Static IR drop at %.2f times peak draw" % PEAK_FACTOR,
        "",
        "Layout       %s" % args.def_file,
        "Corner       %s" % CORNER_TITLE,
        "Parasitics   %s" % (spef or "none (%s not found), pin loads only" % (args.spef or "no SPEF given")),
        "Sources      %s" % ", ".join("%s %d tap%s" % (rail, taps[rail], "" if taps[rail] == 1 else "s")
                                      for rail in RAILS),
        "Limit        %.1f%% of %.2f V, %.2f mV" % (LIMIT_PCT, SUPPLY_V, limit_mv),
        "",
        "Run        Window                             Cycles  Clock ns    Nets   Power mW   VDD mV   VSS mV",
    ]
    for run, folder, sdc in runs:
        result = results[run.name]
        start, end, cycles = windows[run.name][:3]
        lines.append("%-10s %-33s %7d  %8.3f %7d   %8.2f   %6.2f   %6.2f"
                     % (run.name, run.title, cycles, (end - start) / 1000.0 / cycles, result["nets"],
                        result["power_mw"], result["drop_mv"]["VDD"], result["drop_mv"]["VSS"]))
    lines += [
        "",
        "Peak         %s, %.2f mW (%s corner), solved with its own activity"
        % (peak_run.name, peak["power_mw"], CORNER),
        "",
        "Rail   peak mV   %.2fx mV   %.2fx %%   Result" % (PEAK_FACTOR, PEAK_FACTOR),
    ]
    failed = []
    for rail in RAILS:
        at_peak = peak["drop_mv"][rail]
        at_margin = at_peak * PEAK_FACTOR
        result = "PASS" if at_margin <= limit_mv else "FAIL"
        if result == "FAIL":
            failed.append(rail)
        lines.append("%-6s %7.2f   %8.2f   %7.3f   %s" % (rail, at_peak, at_margin,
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
