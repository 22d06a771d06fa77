#!/usr/bin/env python3
# ------------------------------------------------------------------
# idle_cells.py    Cells that serve no function in a layout
# ------------------------------------------------------------------
# Fails on a clock gate whose output reaches no register, a buffer or
# inverter on a net that a tie cell drives, and a buffer or inverter
# whose output has no load (a port counts as one). Spare repeaters and
# ties sit idle on purpose and are left out by their name alone
# (spare_...). --self-test runs the check on a small layout with one
# fault of each kind and a buffer on a spare tie net that is not named
# as a spare, and fails unless all four are found.

import argparse
import re
import sys

GATES      = re.compile(r"^sg13g2_s?lgcp_\d+$")
REPEATERS  = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")
TIES       = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTERS  = re.compile(r"^sg13g2_(s?dfr?b?bp(q)?_\d+|dl[hl]r?q?_\d+)$")
OUTPUTS    = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SPARES     = re.compile(r"^spare_")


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
    spares = 0
    for inst, master in sorted(masters.items()):
        if SPARES.match(inst) and (TIES.match(master) or REPEATERS.match(master)):
            spares += 1
        if GATES.match(master):
            if not any(reaches_register(net, set()) for net in outputs.get(inst, [])):
                findings.append((inst, "clock gate %s reaches no register" % inst))
        elif TIES.match(master):
            for net in outputs.get(inst, []):
                for load in loads.get(net, []):
                    if load is not None and REPEATERS.match(masters[load]) and not SPARES.match(load):
                        findings.append((load, "%s (%s) repeats the constant of %s" % (load, masters[load], inst)))
        elif REPEATERS.match(master) and not SPARES.match(inst):
            if not any(loads.get(net) for net in outputs.get(inst, [])):
                findings.append((inst, "%s (%s) drives no load" % (inst, master)))
    return findings, spares


SELF_TEST = """
COMPONENTS 10 ;
- gate_ok sg13g2_slgcp_1 ;
- gate_idle sg13g2_slgcp_1 ;
- flop sg13g2_sdfrbpq_1 ;
- tie sg13g2_tiehi ;
- tie_buffer sg13g2_buf_2 ;
- spare sg13g2_buf_4 ;
- spare_0_0_tielo_0 sg13g2_tielo ;
- spare_0_0_buf_0 sg13g2_buf_4 ;
- spare_0_0_inv_0 sg13g2_inv_2 ;
- u_fix.spare_1_0_buf_0 sg13g2_buf_4 ;
END COMPONENTS
NETS 5 ;
- gclk ( gate_ok GCLK ) ( flop CLK ) ;
- idle ( gate_idle GCLK ) ;
- one ( tie L_HI ) ( tie_buffer A ) ;
- one_buffered ( tie_buffer X ) ( flop RESET_B ) ;
- spare_0_0_tie_0 ( spare_0_0_tielo_0 L_LO ) ( spare_0_0_buf_0 A ) ( spare_0_0_inv_0 A ) ( u_fix.spare_1_0_buf_0 A ) ;
END NETS
"""
SELF_TEST_FOUND  = ["gate_idle", "spare", "tie_buffer", "u_fix.spare_1_0_buf_0", "u_fix.spare_1_0_buf_0"]
SELF_TEST_SPARES = 3


def main():
    parser = argparse.ArgumentParser(description="Cells that serve no function")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            findings, spares = idle_cells(*read_layout(SELF_TEST))
            found = sorted(inst for inst, _ in findings)
            if found != SELF_TEST_FOUND or spares != SELF_TEST_SPARES:
                print("FAIL idle_cells self-test: found %s, %d spares left out" % (found, spares))
                return 1
            print("PASS idle_cells self-test: %d planted faults found, u_fix.spare_1_0_buf_0 on a spare tie net "
                  "among them, %d spares left out by name" % (len(set(found)), spares))
            return 0
        if not args.def_file:
            raise ParseError("no DEF given")
        with open(args.def_file) as handle:
            masters, nets = read_layout(handle.read())
        findings, spares = idle_cells(masters, nets)
    except (OSError, ParseError) as error:
        print("FAIL idle_cells: %s" % error)
        return 1

    for _, line in findings:
        print(line)
    print("spares: %d cells left out by name" % spares)
    gates = sum(1 for master in masters.values() if GATES.match(master))
    if findings:
        print("FAIL idle_cells: %d cells serve no function" % len(findings))
        return 1
    print("PASS idle_cells: %d clock gates each reach a register, no repeater on a tie net or without load" % gates)
    return 0


if __name__ == "__main__":
    sys.exit(main())
