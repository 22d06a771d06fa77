#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py    Functional patch of a routed database from a netlist
# ------------------------------------------------------------------
"""Compares a new synthesized netlist with the netlist of a routed
database, register by register, and writes the edits that give the
database the new function as a Tcl script for the layout tool.

Both netlists are simulated on the same random patterns, with every
register output, macro output, clock gate output and port as an input
of its own. A register, macro, gate or output port whose input differs
is a changed root. Its fan-in cone is copied from the new netlist down
to the nets whose function the database already has, and only those
nets are reused. A net that is near constant on the patterns is never
matched, since such functions are too alike to tell apart.

    eco_cones.py --new NEW.v --start START.v --def START.def --liberty L.lib ...
                 --tcl PATCH.tcl --report PATCH.txt
"""

import argparse
import fnmatch
import hashlib
import math
import re
import sys
from collections import defaultdict

# ==================================================================
# Netlists
# ==================================================================
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
NET = re.compile(r'\\\S+\s|[^\s,{}]+')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', re.M)


def db_name(token):
    """The database's name of a Verilog identifier."""
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs, self.outputs = [], []
        for direction, msb, lsb, names in PORT.findall(body):
            for name in names.replace(' ', '').split(','):
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f'{name}[{i}]' for i in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.cells = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'inout'):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith('{'):
                    nets = NET.findall(net[1:-1] + ' ')
                    for bit, member in enumerate(reversed(nets)):
                        connections[f'{pin}[{bit}]'] = db_name(member)
                elif net and net.strip():
                    connections[pin] = db_name(net)
            self.cells[db_name(name)] = (master, connections)


# ==================================================================
# Liberty
# ==================================================================
class Library:
    """Pin directions and output functions of every cell; cells with a
    flop, latch or clock gate are sequential."""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.sequential = set()
        self.gates = set()
        self.areas = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.pins[cell] = {}
                self.functions[cell] = {}
            elif cell and re.match(r'(ff|latch|statetable)\s*\(', stripped):
                self.sequential.add(cell)
            elif cell and stripped.startswith('clock_gating_integrated_cell'):
                self.sequential.add(cell)
                self.gates.add(cell)
            elif cell and stripped.startswith('area') and pin is None:
                self.areas[cell] = float(re.search(r':\s*([\d.]+)', stripped).group(1))
            else:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if cell and match:
                    pin = match.group(1)
                    pin_depth = depth
                elif cell and pin and stripped.startswith('direction'):
                    self.pins[cell][pin] = re.search(r':\s*"?(\w+)', stripped).group(1)
                elif cell and pin and re.match(r'function\s*:', stripped):
                    self.functions[cell][pin] = re.search(r'"(.*)"', stripped).group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def direction(self, master, pin):
        pins = self.pins.get(master, {})
        if pin in pins:
            return pins[pin]
        return pins.get(pin.split('[')[0])

    def outputs(self, master):
        return [pin for pin, direction in self.pins[master].items() if direction == 'output']

    def inputs(self, master):
        return [pin for pin, direction in self.pins[master].items() if direction == 'input']

    def combinational(self, master):
        return master in self.functions and master not in self.sequential and any(
            pin in self.functions[master] for pin in self.outputs(master))


def compile_function(text):
    """A Liberty function as a Python expression over pins and a mask."""
    text = text.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r'\b1\b', 'mask', text)
    text = re.sub(r'\b0\b', '0', text)
    text = re.sub(r'\)\s*\(', ') & (', text)
    text = re.sub(r'(\w)\s+(?=[\w(])', r'\1 & ', text)
    return text.strip()


# ==================================================================
# Simulation
# ==================================================================
class Simulation:
    """Values of every net on `width` random patterns. Inputs of the
    cones are named by what drives them, so that both netlists share
    them."""

    def __init__(self, netlist, library, width, seed):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.sources = {}
        expressions = {}
        for name, (master, connections) in netlist.cells.items():
            if master not in library.pins:
                direction = None
            for pin, net in connections.items():
                direction = library.direction(master, pin)
                if direction == 'output':
                    self.drivers[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.sources[port] = ('port', port)
        for net, (name, pin) in self.drivers.items():
            master = netlist.cells[name][0]
            if master.startswith('sg13g2_tielo'):
                self.sources[net] = ('const', 0)
            elif master.startswith('sg13g2_tiehi'):
                self.sources[net] = ('const', 1)
            elif not library.combinational(master):
                self.sources[net] = ('cell', self.leaf_name(name), pin)
        self.compiled = {}
        for master in {m for m, _ in netlist.cells.values()}:
            if library.combinational(master):
                for pin in library.outputs(master):
                    expressions[(master, pin)] = compile(compile_function(library.functions[master][pin]),
                                                         master, 'eval')
        self.expressions = expressions
        self._evaluate()

    @staticmethod
    def leaf_name(name):
        # Gate copies of the layout stand for their gate.
        return re.sub(r'_copy\d+$', '', name)

    def pattern(self, key):
        words = []
        digest = hashlib.sha256(f'{self.seed}:{key}'.encode()).digest()
        value = int.from_bytes(digest, 'little')
        count = math.ceil(self.width / 256)
        for index in range(count):
            words.append(int.from_bytes(hashlib.sha256(digest + bytes([index % 256, index // 256])).digest(),
                                        'little'))
        value = 0
        for word in words:
            value = (value << 256) | word
        return value & self.mask

    def _evaluate(self):
        values = self.values
        for net, source in self.sources.items():
            if source[0] == 'const':
                values[net] = self.mask if source[1] else 0
            else:
                values[net] = self.pattern(source)
        # Cells in an order that puts every driver first
        pending = {}
        ready = []
        for name, (master, connections) in self.netlist.cells.items():
            if not self.library.combinational(master):
                continue
            waiting = 0
            for pin in self.library.inputs(master):
                net = connections.get(pin)
                if net is not None and net not in values:
                    waiting += 1
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        consumers = defaultdict(list)
        for name in pending:
            master, connections = self.netlist.cells[name]
            for pin in self.library.inputs(master):
                net = connections.get(pin)
                if net is not None and net not in values:
                    consumers[net].append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, connections = self.netlist.cells[name]
            scope = {'mask': self.mask}
            for pin in self.library.inputs(master):
                net = connections.get(pin)
                scope[pin] = values.get(net, 0) if net is not None else 0
            for pin in self.library.outputs(master):
                net = connections.get(pin)
                if net is None:
                    continue
                values[net] = eval(self.expressions[(master, pin)], {}, scope) & self.mask
                for consumer in consumers.pop(net, []):
                    pending[consumer] -= 1
                    if pending[consumer] == 0:
                        ready.append(consumer)
        left = [name for name, count in pending.items() if count > 0]
        if left:
            raise SystemExit(f'eco_cones: {len(left)} cells in a loop or undriven, such as {left[0]}')



# ==================================================================
# Proof of quiet roots
# ==================================================================
def verilog_function(text, names):
    text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: names.get(m.group(1), m.group(1)), text)
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\)\s*\(', ') & (', text)
    text = re.sub(r'(\w)\s+(?=[\w(~])', r'\1 & ', text)
    return text


def cone_verilog(sim, net, side, wires, lines, inputs):
    """Assigns for the cone of `net`, with leaves as inputs named by
    their source; returns the wire that carries the net."""
    key = (side, net)
    if key in wires:
        return wires[key]
    source = sim.sources.get(net)
    if source is not None:
        if source[0] == 'const':
            wires[key] = "1'b1" if source[1] else "1'b0"
            return wires[key]
        name = 'leaf_' + hashlib.sha1(repr(source).encode()).hexdigest()[:16]
        inputs.add(name)
        wires[key] = name
        return name
    driver = sim.drivers.get(net)
    if driver is None:
        wires[key] = "1'b0"
        return wires[key]
    cell, pin = driver
    master, connections = sim.netlist.cells[cell]
    wire = f'w{len(wires)}'
    wires[key] = wire
    names = {}
    for input_pin in sim.library.inputs(master):
        names[input_pin] = cone_verilog(sim, connections[input_pin], side, wires, lines, inputs) \
            if input_pin in connections else "1'b0"
    lines.append(f'  wire {wire} = {verilog_function(sim.library.functions[master][pin], names)};')
    return wire


def prove_equal(pairs, work):
    """For each (sim_a, net_a, sim_b, net_b), whether a SAT proof finds
    the two nets equal for every value of their leaves. Undecided counts
    as different."""
    import os
    import subprocess
    results = []
    os.makedirs(work, exist_ok=True)
    for number, pair in enumerate(pairs):
        sim_a, net_a, sim_b, net_b = pair[:4]
        invert = len(pair) > 4 and pair[4]
        wires, lines, inputs = {}, [], set()
        a = cone_verilog(sim_a, net_a, 'a', wires, lines, inputs)
        b = cone_verilog(sim_b, net_b, 'b', wires, lines, inputs)
        path = os.path.join(work, f'miter{number}.v')
        with open(path, 'w') as out:
            ports = sorted(inputs)
            out.write('module miter(' + ', '.join(ports + ['differ']) + ');\n')
            for port in ports:
                out.write(f'  input {port};\n')
            out.write('  output differ;\n')
            out.write('\n'.join(lines) + '\n')
            out.write(f'  assign differ = {a} ^ {"~" if invert else ""}{b};\nendmodule\n')
        aiger = path[:-2] + '.aig'
        subprocess.run(['yosys', '-q', '-p', f'read_verilog {path}; hierarchy -top miter; proc; opt_clean; '
                        f'aigmap; write_aiger -zinit {aiger}'], capture_output=True, text=True, check=True)
        run = subprocess.run(['yosys-abc', '-c', f'read_aiger {aiger}; strash; iprove'],
                             capture_output=True, text=True, timeout=600)
        verdict = re.search(r'^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)', run.stdout, re.M)
        if verdict and verdict.group(1) == 'UNSATISFIABLE':
            results.append(True)
        elif verdict and verdict.group(1) == 'SATISFIABLE':
            results.append(False)
        else:
            raise SystemExit(f'eco_cones: proof of {net_a} undecided, see {path}')
    return results

# ==================================================================
# Comparison and patch
# ==================================================================
def roots(netlist, library):
    """Input pins of registers, macros and gates, and output ports,
    with the net on each. Scan pins and clock pins are left out."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if library.combinational(master):
            continue
        for pin, net in connections.items():
            if library.direction(master, pin) != 'input':
                continue
            if pin in ('CLK', 'SCD', 'SCE') or pin.endswith('CLK'):
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[('port', port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--new', help='new synthesized netlist')
    parser.add_argument('--start', help='netlist of the start database')
    parser.add_argument('--def', dest='def_file', help='DEF of the start database')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--tcl', help='patch script to write')
    parser.add_argument('--report')
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('--width', type=int, default=4096, help='random patterns')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--quiet-bits', type=int, default=24,
                        help='a net with fewer ones or zeros than this is never matched')
    parser.add_argument('--fanout', type=int, default=8, help='loads that a reused net may have at most after the patch')
    parser.add_argument('--inverter', default='sg13g2_inv_1', help='cell that gives a complement')
    parser.add_argument('--prefix', default='eco1_', help='prefix of new cells and nets')
    parser.add_argument('--scan-pairs', default='sg13g2_dfrbp_1:sg13g2_sdfrbp_1,sg13g2_dfrbp_2:sg13g2_sdfrbp_2,'
                        'sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2')
    parser.add_argument('--ignore-port', action='append', default=['scan_out*'],
                        help='output ports that the layout rewires (scan outputs)')
    parser.add_argument('--work', help='folder for the proofs')
    parser.add_argument('--check-seed', type=int, default=7,
                        help='seed of the second simulation that checks the patched netlist')
    parser.add_argument('--plant', choices=['wrong-leaf'], help='plant a fault, to see the check fail')
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.liberty))
    for name in ('new', 'start', 'def_file', 'tcl', 'report', 'work'):
        if getattr(args, name) is None:
            parser.error(f'--{name.replace("_file", "")} is needed')

    library = Library(args.liberty)
    new = Netlist(args.new)
    start = Netlist(args.start)
    for netlist, label in ((new, 'new'), (start, 'start')):
        unknown = sorted({m for m, _ in netlist.cells.values() if m not in library.pins})
        if unknown:
            raise SystemExit(f'eco_cones: {label} netlist has cells without Liberty: {unknown[:5]}')
    places = read_places(args.def_file)

    new_sim = Simulation(new, library, args.width, args.seed)
    start_sim = Simulation(start, library, args.width, args.seed)

    # Registers by name
    new_registers = {n for n, (m, _) in new.cells.items() if m in library.sequential and m not in library.gates}
    start_registers = {n for n, (m, _) in start.cells.items()
                       if m in library.sequential and m not in library.gates and not m.startswith('sg13g2_dll')}
    added = sorted(new_registers - start_registers)
    removed = sorted(start_registers - new_registers)
    if removed:
        raise SystemExit(f'eco_cones: {len(removed)} registers of the start are not in the new netlist, '
                         f'such as {removed[0]}; removing registers is not supported')

    # Functions of the start's nets, for reuse
    index = defaultdict(list)
    low, high = args.quiet_bits, args.width - args.quiet_bits
    for net, value in start_sim.values.items():
        ones = bin(value).count('1')
        if low <= ones <= high:
            index[value].append(net)

    complements = defaultdict(list)
    for value, nets in index.items():
        complements[value ^ start_sim.mask] = nets

    # Roots whose function changed
    new_roots = roots(new, library)
    start_roots = roots(start, library)
    changed = []
    quiet = []
    for key, net in sorted(new_roots.items()):
        name, pin = key
        if name == 'port' and any(fnmatch.fnmatch(pin, pattern) for pattern in args.ignore_port):
            continue
        if name in added:
            changed.append(key)
            continue
        if key not in start_roots:
            if name != 'port' and name not in start.cells:
                raise SystemExit(f'eco_cones: {name} of the new netlist is not in the start')
            changed.append(key)
            continue
        if new_sim.values.get(net) != start_sim.values.get(start_roots[key]):
            changed.append(key)
        elif new_sim.sources.get(net) is not None and \
                new_sim.sources.get(net) == start_sim.sources.get(start_roots[key]):
            continue
        else:
            ones = bin(new_sim.values.get(net, 0)).count('1')
            if ones < args.quiet_bits or ones > args.width - args.quiet_bits:
                quiet.append(key)

    # Roots that the patterns cannot tell apart are proved.
    proofs = prove_equal([(new_sim, new_roots[key], start_sim, start_roots[key]) for key in quiet],
                         args.work + '/roots')
    quiet_changed = [key for key, equal in zip(quiet, proofs) if not equal]
    changed = sorted(changed + quiet_changed)
    print(f'eco_cones: {len(quiet)} roots quiet on the patterns were proved, {len(quiet_changed)} of them changed')

    # Place of each root, for the choice among equal nets
    def place_of(name):
        if name in places:
            return places[name]
        return None

    anchors = {}
    for name in added:
        clock = new.cells[name][1].get('CLK')
        siblings = [n for n, (m, c) in new.cells.items()
                    if c.get('CLK') == clock and n not in added and n in places]
        if not siblings:
            siblings = [n for n, (m, c) in new.cells.items() if m in library.sequential and n in places][:1]
        xs = [places[n][0] for n in siblings]
        ys = [places[n][1] for n in siblings]
        anchors[name] = (sum(xs) / len(xs), sum(ys) / len(ys))

    start_driver_place = {}
    for net, (name, pin) in start_sim.drivers.items():
        if name in places:
            start_driver_place[net] = places[name]
    for port in start.inputs:
        start_driver_place.setdefault(port, None)

    def build(banned):
        loads_after = {net: len(loads) for net, loads in start_sim.loads.items()}
        mapped = {}
        reuses = []
        created = []
        new_nets = []

        def choose(candidates, anchor):
            usable = [n for n in candidates if loads_after.get(n, 0) < args.fanout]
            pool = usable or candidates

            def distance(net):
                spot = start_driver_place.get(net)
                if spot is None or anchor is None:
                    return 1e12
                return abs(spot[0] - anchor[0]) + abs(spot[1] - anchor[1])

            # Nets driven by logic rather than by delay cells come first.
            def rank(net):
                driver = start_sim.drivers.get(net)
                slow = driver is not None and 'dlygate' in start.cells[driver[0]][0]
                return (slow, distance(net), net)
            return min(pool, key=rank)

        def resolve(net, anchor):
            """The start's net that carries the new netlist's net, copying
            its driver from the new netlist where the start has none."""
            if net in mapped:
                return mapped[net]
            source = new_sim.sources.get(net)
            driver = new_sim.drivers.get(net)
            if source is not None and source[0] == 'cell' and driver[0] in added:
                mapped[net] = args.prefix + 'net_' + sanitize(net)
                new_nets.append(mapped[net])
                return mapped[net]
            value = new_sim.values.get(net)
            candidates = [c for c in index.get(value, []) if (net, c) not in banned]
            if candidates and (source is None or source[0] != 'const'):
                chosen = choose(candidates, anchor)
                mapped[net] = chosen
                reuses.append((net, chosen))
                return chosen
            inverted = [c for c in complements.get(value, []) if (net, c, 'invert') not in banned]
            if inverted and source is None:
                chosen = choose(inverted, anchor)
                loads_after[chosen] = loads_after.get(chosen, 0) + 1
                out_net = args.prefix + 'net_' + sanitize(net)
                mapped[net] = out_net
                new_nets.append(out_net)
                created.append((args.prefix + 'inv_' + sanitize(net), args.inverter,
                                {'A': chosen, 'Y': out_net}, anchor))
                reuses.append((net, chosen, 'invert'))
                return out_net
            if source is not None and source[0] == 'port':
                mapped[net] = net
                return net
            if source is not None and source[0] == 'cell':
                name, pin = driver
                start_net = start.cells[name][1].get(pin) if name in start.cells else None
                if start_net is None:
                    raise SystemExit(f'eco_cones: no start net for {name}/{pin}')
                mapped[net] = start_net
                return start_net
            if driver is None:
                raise SystemExit(f'eco_cones: net {net} of the new netlist has no driver')
            name, pin = driver
            master, connections = new.cells[name]
            copy_name = args.prefix + sanitize(name)
            out_net = args.prefix + 'net_' + sanitize(net)
            mapped[net] = out_net
            new_nets.append(out_net)
            inputs = {}
            for input_pin in library.inputs(master):
                if input_pin in connections:
                    inputs[input_pin] = resolve(connections[input_pin], anchor)
                    loads_after[inputs[input_pin]] = loads_after.get(inputs[input_pin], 0) + 1
            pins = dict(inputs)
            for output_pin in library.outputs(master):
                if output_pin in connections:
                    pins[output_pin] = mapped[connections[output_pin]] if connections[output_pin] in mapped else \
                        args.prefix + 'net_' + sanitize(connections[output_pin])
            created.append((copy_name, master, pins, anchor))
            return out_net

        # Cones of the changed roots
        rewires = []
        flops = []
        for name, pin in changed:
            if name == 'port':
                anchor = None
                net = new_roots[(name, pin)]
                raise SystemExit(f'eco_cones: output port {pin} changed; port cones are not supported')
            anchor = anchors.get(name) or place_of(name)
            target = resolve(new_roots[(name, pin)], anchor)
            if name in added:
                continue
            loads_after[target] = loads_after.get(target, 0) + 1
            rewires.append((name, pin, target))

        for name in added:
            master, connections = new.cells[name]
            anchor = anchors[name]
            pins = {}
            for pin in library.inputs(master):
                if pin == 'CLK' or pin not in connections:
                    continue
                pins[pin] = resolve(connections[pin], anchor)
                loads_after[pins[pin]] = loads_after.get(pins[pin], 0) + 1
            for pin in library.outputs(master):
                if pin in connections:
                    pins[pin] = resolve(connections[pin], anchor)
            clock_net = connections.get('CLK')
            clock_driver = new_sim.drivers.get(clock_net)
            clock_gate = Simulation.leaf_name(clock_driver[0]) if clock_driver else ''
            flops.append((name, scan_master(master, args.scan_pairs), pins, clock_gate, anchor))

        return created, flops, rewires, new_nets, reuses

    # Every reused net is proved to carry the new netlist's function; a
    # wrong one is barred and the cones are built again.
    banned = set()
    proved = set()
    for attempt in range(10):
        created, flops, rewires, new_nets, reuses = build(banned)
        pending = [pair for pair in reuses if pair not in proved]
        proofs = prove_equal([(new_sim, pair[0], start_sim, pair[1], len(pair) > 2) for pair in pending],
                             f'{args.work}/reuse{attempt}')
        wrong = [pair for pair, equal in zip(pending, proofs) if not equal]
        proved.update(pair for pair, equal in zip(pending, proofs) if equal)
        print(f'eco_cones: round {attempt + 1}, {len(pending)} reused nets proved, {len(wrong)} wrong')
        if not wrong:
            break
        banned.update(wrong)
    else:
        raise SystemExit('eco_cones: reused nets still wrong after 10 rounds')

    # New nets that reach registers must be driven: a new register's
    # output net is its own.
    if args.plant == 'wrong-leaf' and created:
        copy_name, master, pins, anchor = created[0]
        first = sorted(p for p in pins if library.pins[master][p] == 'input')[0]
        pins[first] = start.inputs[0]

    check = check_patch(new, start, library, changed, rewires, created, flops, new_roots, args)

    write_tcl(args.tcl, created, flops, rewires, new_nets)
    write_report(args.report, library, added, changed, rewires, created, flops, check)
    print(f'eco_cones: {len(changed)} changed roots, {len(added)} new registers, {len(created)} new gates, '
          f'{len(rewires)} pins rewired; patched netlist {check}')
    if check != 'equal to the new netlist':
        sys.exit(1)


SELF_START = """module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire q1;
  wire q2;
  wire n1;
  wire n2;
  sg13g2_dfrbpq_1 \\r1$_DFF_P_  (.Q(q1), .CLK(clk), .D(n1), .RESET_B(b));
  sg13g2_dfrbpq_1 \\r2$_DFF_P_  (.Q(q2), .CLK(clk), .D(n2), .RESET_B(b));
  sg13g2_and2_1 _1_ (.A(a), .B(c), .X(n1));
  sg13g2_xor2_1 _2_ (.A(q1), .B(a), .X(n2));
  sg13g2_buf_1 _3_ (.A(q2), .X(y));
endmodule
"""

SELF_NEW = SELF_START.replace("sg13g2_and2_1 _1_ (.A(a), .B(c), .X(n1));",
                              "sg13g2_or2_1 _7_ (.A(a), .B(c), .X(n1));")

SELF_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - r1$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - r2$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 10000 ) N ;
    - _1_ sg13g2_and2_1 + PLACED ( 5000 10000 ) N ;
    - _2_ sg13g2_xor2_1 + PLACED ( 15000 10000 ) N ;
    - _3_ sg13g2_buf_1 + PLACED ( 25000 10000 ) N ;
END COMPONENTS
"""


def self_test(liberty):
    """A patch of a changed gate must pass its own check; the same patch
    with a wrong input planted must fail it."""
    import os
    import subprocess
    import tempfile
    results = []
    with tempfile.TemporaryDirectory() as folder:
        files = {'new.v': SELF_NEW, 'start.v': SELF_START.replace('sg13g2_dfrbpq_1', 'sg13g2_sdfrbpq_1'),
                 'start.def': SELF_DEF}
        for name, text in files.items():
            with open(os.path.join(folder, name), 'w') as handle:
                handle.write(text)
        for plant, expected in ((None, 0), ('wrong-leaf', 1)):
            command = [sys.executable, __file__, '--new', f'{folder}/new.v', '--start', f'{folder}/start.v',
                       '--def', f'{folder}/start.def', '--tcl', f'{folder}/patch.tcl', '--report',
                       f'{folder}/patch.txt', '--work', f'{folder}/work', '--width', '256', '--quiet-bits', '4']
            command += [item for path in liberty for item in ('--liberty', path)]
            if plant:
                command += ['--plant', plant]
            run = subprocess.run(command, capture_output=True, text=True)
            results.append((plant, run.returncode == expected, run.stdout.strip().splitlines()[-1:]))
    for plant, good, last in results:
        print(f'  {"planted " + plant if plant else "clean patch"}: {"as expected" if good else "WRONG"} {last}')
    if all(good for _, good, _ in results):
        print('eco_cones self-test PASS: the clean patch checks equal, the planted one differs')
        return 0
    print('eco_cones self-test FAIL')
    return 1


def sanitize(name):
    return re.sub(r'[^\w]', '_', name.replace('\\', ''))


def scan_master(master, pairs):
    for pair in pairs.split(','):
        plain, scan = pair.split(':')
        if plain == master:
            return scan
    raise SystemExit(f'eco_cones: no scan twin for {master}')


def read_places(path):
    places = {}
    inside = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000.0
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = component.match(line)
            if match:
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# ==================================================================
# Check of the patched netlist
# ==================================================================
def check_patch(new, start, library, changed, rewires, created, flops, new_roots, args):
    """Applies the patch to a copy of the start netlist and simulates it
    on fresh patterns against the new netlist at every root."""
    cells = {name: (master, dict(connections)) for name, (master, connections) in start.cells.items()}
    for name, pin, net in rewires:
        cells[name][1][pin] = net
    for name, master, pins, anchor in created:
        cells[name] = (master, dict(pins))
    for name, master, pins, clock_gate, anchor in flops:
        plain = [p for p in library.pins if p == master]
        cells[name] = (master, dict(pins))
    patched = Netlist.__new__(Netlist)
    patched.inputs, patched.outputs, patched.cells = start.inputs, start.outputs, cells
    width = 1024
    new_sim = Simulation(new, library, width, args.check_seed)
    patched_sim = Simulation(patched, library, width, args.check_seed)
    patched_roots = roots(patched, library)
    differ = []
    quiet = []
    for key, net in new_roots.items():
        if key[0] == 'port' and any(fnmatch.fnmatch(key[1], pattern) for pattern in args.ignore_port):
            continue
        if key not in patched_roots:
            differ.append(key)
            continue
        value = new_sim.values.get(net)
        if value != patched_sim.values.get(patched_roots[key]):
            differ.append(key)
        elif new_sim.sources.get(net) is None or new_sim.sources.get(net) != patched_sim.sources.get(patched_roots[key]):
            ones = bin(value or 0).count('1')
            if ones < args.quiet_bits or ones > width - args.quiet_bits:
                quiet.append(key)
    proofs = prove_equal([(new_sim, new_roots[key], patched_sim, patched_roots[key]) for key in quiet],
                         args.work + '/check')
    differ += [key for key, equal in zip(quiet, proofs) if not equal]
    if differ:
        return f'DIFFERS at {len(differ)} roots, such as {differ[0][0]}/{differ[0][1]}'
    return 'equal to the new netlist'


# ==================================================================
# Output
# ==================================================================
def tcl_word(text):
    return '{' + text + '}'


def write_tcl(path, created, flops, rewires, new_nets):
    with open(path, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py; do not edit.\n')
        for net in new_nets:
            out.write(f'eco_net {tcl_word(net)}\n')
        for name, master, pins, anchor in created:
            spot = '{}' if anchor is None else f'{{{anchor[0]:.3f} {anchor[1]:.3f}}}'
            pin_list = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(pins.items()))
            out.write(f'eco_cell {tcl_word(name)} {master} {spot} {{{pin_list}}}\n')
        for name, master, pins, clock_gate, anchor in flops:
            spot = f'{{{anchor[0]:.3f} {anchor[1]:.3f}}}'
            pin_list = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(pins.items()))
            out.write(f'eco_flop {tcl_word(name)} {master} {spot} {{{pin_list}}} {tcl_word(clock_gate)}\n')
        for name, pin, net in rewires:
            out.write(f'eco_rewire {tcl_word(name)} {pin} {tcl_word(net)}\n')


def write_report(path, library, added, changed, rewires, created, flops, check):
    by_master = defaultdict(int)
    for _, master, _, _ in created:
        by_master[master] += 1
    for _, master, _, _, _ in flops:
        by_master[master] += 1
    with open(path, 'w') as out:
        out.write(f'changed roots {len(changed)}\n')
        for name, pin in changed:
            out.write(f'  root {name}/{pin}\n')
        out.write(f'new registers {len(added)}\n')
        for name in added:
            out.write(f'  register {name}\n')
        out.write(f'new gates {len(created)}\n')
        for master, count in sorted(by_master.items()):
            out.write(f'  cells {master} {count}\n')
        out.write(f'pins rewired {len(rewires)}\n')
        out.write(f'check {check}\n')


if __name__ == '__main__':
    main()
