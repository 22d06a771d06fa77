#!/usr/bin/env python3
# ------------------------------------------------------------------
# idle_cells.py    Cells that serve no function in a layout
# ------------------------------------------------------------------
# Fails on a clock gate whose output reaches no register, a buffer or
# inverter on a net that a tie cell drives, and a buffer or inverter
# whose output has no load (a port counts as one). --self-test runs the check on a small
# layout with one of each and fails unless all three are found.

import argparse
import re
import sys

GATES      = re.compile(r"^sg13g2_s?lgcp_\d+$")
REPEATERS  = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")
TIES       = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTERS  = re.compile(r"^sg13g2_(s?dfr?b?bp(q)?_\d+|dl[hl]r?q?_\d+)$")
OUTPUTS    = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class ParseError(Exception):
    pass


# ==================================================================
# DEF
# ==================================================================
def sections(text, name):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise ParseError("no %s section" % name)
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ParseError("%s lists %s entries, %d read" % (name, match.group(1), len(entries)))
    return entries


def read_layout(text):
    masters = {}
    for entry in sections(text, "COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError("component not read: %s" % entry[:60])
        masters[words[1]] = words[2]
    nets = {}
    for entry in sections(text, "NETS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            raise ParseError("net not read: %s" % entry[:60])
        head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", entry)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[words[1]] = pins
    return masters, nets


# ==================================================================
# Checks
# ==================================================================
def idle_cells(masters, nets):
    driver = {}
    loads = {}
    outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads.setdefault(net, []).append(None)
                continue
            if inst not in masters:
                raise ParseError("net %s names a missing instance %s" % (net, inst))
            if pin in OUTPUTS:
                driver[net] = inst
                outputs.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append(inst)

    def reaches_register(net, seen):
        for inst in loads.get(net, []):
            if inst is None:
                continue
            if REGISTERS.match(masters[inst]):
                return True
            if REPEATERS.match(masters[inst]) and inst not in seen:
                seen.add(inst)
                if any(reaches_register(out, seen) for out in outputs.get(inst, [])):
                    return True
        return False

    findings = []
    for inst, master in sorted(masters.items()):
        if GATES.match(master):
            if not any(reaches_register(net, set()) for net in outputs.get(inst, [])):
                findings.append("clock gate %s reaches no register" % inst)
        elif TIES.match(master):
            for net in outputs.get(inst, []):
                for load in loads.get(net, []):
                    if load is not None and REPEATERS.match(masters[load]):
                        findings.append("%s (%s) repeats the constant of %s" % (load, masters[load], inst))
        elif REPEATERS.match(master):
            if not any(loads.get(net) for net in outputs.get(inst, [])):
                findings.append("%s (%s) drives no load" % (inst, master))
    return findings


SELF_TEST = """
COMPONENTS 6 ;
- gate_ok sg13g2_slgcp_1 ;
- gate_idle sg13g2_slgcp_1 ;
- flop sg13g2_sdfrbpq_1 ;
- tie sg13g2_tiehi ;
- tie_buffer sg13g2_buf_2 ;
- spare sg13g2_buf_4 ;
END COMPONENTS
NETS 4 ;
- gclk ( gate_ok GCLK ) ( flop CLK ) ;
- idle ( gate_idle GCLK ) ;
- one ( tie L_HI ) ( tie_buffer A ) ;
- one_buffered ( tie_buffer X ) ( flop RESET_B ) ;
END NETS
"""


def main():
    parser = argparse.ArgumentParser(description="Cells that serve no function")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            findings = idle_cells(*read_layout(SELF_TEST))
            wanted = ("gate_idle", "tie_buffer", "spare")
            missed = [name for name in wanted if not any(name in line for line in findings)]
            if missed or len(findings) != len(wanted):
                print("FAIL idle_cells self-test: found %s" % findings)
                return 1
            print("PASS idle_cells self-test: %d planted faults found" % len(findings))
            return 0
        if not args.def_file:
            raise ParseError("no DEF given")
        with open(args.def_file) as handle:
            masters, nets = read_layout(handle.read())
        findings = idle_cells(masters, nets)
    except (OSError, ParseError) as error:
        print("FAIL idle_cells: %s" % error)
        return 1

    for line in findings:
        print(line)
    gates = sum(1 for master in masters.values() if GATES.match(master))
    if findings:
        print("FAIL idle_cells: %d cells serve no function" % len(findings))
        return 1
    print("PASS idle_cells: %d clock gates each reach a register, no repeater on a tie net or without load" % gates)
    return 0


if __name__ == "__main__":
    sys.exit(main())
