#!/usr/bin/env python3
"""Clock-domain crossings of a synthesized netlist, each checked against its synchronizer kind."""
import argparse
import collections
import csv
import fnmatch
import json
import re
import sys

# CELL MODELS
# Pins of the sequential cells that are sampled by a clock, and the outputs each clock launches.
FF_TYPES = {'TRELLIS_FF'}
COMB_TYPES = {'LUT4', 'CCU2C', 'PFUMX', 'L6MUX21', 'MULT18X18D', '$_TBUF_', 'DELAYF', 'DELAYG',
              'BB', 'IB', 'OB', 'TRELLIS_IO'}
CLOCK_PASS = {'ECLKSYNCB': ('ECLKI', 'ECLKO'), 'DCCA': ('CLKI', 'CLKO')}
CLOCK_SOURCES = {'EHXPLLL': ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'), 'CLKDIVF': ('CDIVX',)}
GEARBOXES = {'IDDR71B': 'SCLK', 'IDDRX1F': 'SCLK', 'ODDR71B': 'SCLK', 'ODDRX1F': 'SCLK'}
IGNORED = {'$scopeinfo'}
MULT_CLOCKS = ('CLK0', 'CLK1', 'CLK2', 'CLK3')


def fail(message):
    sys.exit(f"crossings: FAIL, {message}")


def parse_int(value):
    if isinstance(value, int):
        return value
    value = str(value).strip()
    if re.fullmatch(r'[01]+', value) and len(value) > 8:
        return int(value, 2)
    return int(value)


def bits_of(cell, port):
    return cell['connections'].get(port, [])


class Netlist:
    def __init__(self, path):
        try:
            design = json.load(open(path))
        except (OSError, ValueError) as err:
            fail(f"no netlist: {err}")
        tops = [m for m in design['modules'].values() if m.get('attributes', {}).get('top')]
        if len(tops) != 1:
            fail("netlist has no single top module")
        self.top = tops[0]
        self.cells = self.top['cells']

        self.aliases = collections.defaultdict(list)
        for name, info in self.top['netnames'].items():
            for index, bit in enumerate(info['bits']):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index))
        self.wires = set(self.top['netnames'])

        self.pins = {}
        for name, port in self.top['ports'].items():
            if port['direction'] in ('input', 'inout'):
                for index, bit in enumerate(port['bits']):
                    if isinstance(bit, int):
                        self.pins[bit] = f"{name}[{index}]" if len(port['bits']) > 1 else name

        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get('port_directions', {}).items():
                if direction == 'output':
                    for index, bit in enumerate(bits_of(cell, port)):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

    def register_name(self, cell, bit=None):
        """Register of a flip-flop as written in the RTL: the cell name up to the mapped type."""
        base = re.sub(r'_TRELLIS_FF.*$', '', cell)
        if bit is not None and base in self.top['netnames']:
            bits = self.top['netnames'][base]['bits']
            if bit in bits:
                return f"{base}[{bits.index(bit)}]" if len(bits) > 1 else base
        return base

    def names(self, cell, bit):
        """Every name of a flip-flop: its register and the wires on its output."""
        found = [self.register_name(cell, bit)]
        for name, index in self.aliases.get(bit, []):
            width = len(self.top['netnames'][name]['bits'])
            found.append(f"{name}[{index}]" if width > 1 else name)
        return found

    def net_name(self, bit):
        names = sorted((n for n, _ in self.aliases.get(bit, []) if not n.startswith('$')),
                       key=lambda n: (n.count('.'), n))
        return names[0] if names else f"net {bit}"


# CLOCKS

def load_clocks(path):
    rows = []
    try:
        for line in open(path):
            fields = line.strip().split(',')
            if line.startswith('#') or len(fields) != 3 or fields[0] == 'crossing':
                continue
            pattern = fields[1].replace('$glbnet$', '')
            rows.append((fields[0], pattern))
    except OSError as err:
        fail(f"no clock table: {err}")
    if not rows:
        fail(f"no clock rows in {path}")
    return rows


class Clocks:
    def __init__(self, netlist, rows):
        self.net = netlist
        self.rows = rows
        self.memo = {}

    def trace(self, bit):
        """Follows a clock pin back to its source. Returns (domain, source text)."""
        if bit in self.memo:
            return self.memo[bit]
        path = []
        current = bit
        source = None
        while True:
            if not isinstance(current, int):
                source = ('constant', f"constant {current}")
                break
            path.append(current)
            if current in self.net.pins:
                source = ('pin', self.net.pins[current])
                break
            if current not in self.net.driver:
                source = ('undriven', self.net.net_name(current))
                break
            name, port, _ = self.net.driver[current]
            cell = self.net.cells[name]
            kind = cell['type']
            if kind in CLOCK_PASS and port == CLOCK_PASS[kind][1]:
                current = bits_of(cell, CLOCK_PASS[kind][0])[0]
                continue
            if kind == 'TRELLIS_IO' and port == 'O':
                current = bits_of(cell, 'B')[0]
                continue
            if kind in CLOCK_SOURCES and port in CLOCK_SOURCES[kind]:
                source = ('cell', f"{name}.{port} ({kind})")
                break
            source = ('logic', f"{name}.{port} ({kind})")
            break

        domain = None
        if source[0] in ('pin', 'cell'):
            for net_bit in reversed(path):
                names = [n for n, _ in self.net.aliases.get(net_bit, [])]
                hits = {clock for clock, pattern in self.rows
                        if any(fnmatch.fnmatchcase(n, pattern) for n in names)}
                if len(hits) == 1:
                    domain = hits.pop()
                    break
        if domain is None:
            domain = f"?{source[1]}"
        self.memo[bit] = (domain, source)
        return self.memo[bit]


# STRUCTURES
# Instances are recognized by the registers of their module, which survive flattening as wires.

def scope_of(name):
    return name.rsplit('.', 1) if '.' in name else ('', name)


class Structures:
    def __init__(self, netlist):
        self.net = netlist
        scopes = collections.defaultdict(set)
        for wire in netlist.wires:
            scope, local = scope_of(wire)
            scopes[scope].add(local)
        self.scopes = scopes

    def kind(self, scope):
        local = self.scopes.get(scope, set())
        if {'chain_a', 'chain_b', 'chain_c'} <= local:
            return 'reset_sync'
        if {'meta_a', 'meta_b', 'meta_c', 'stable_a', 'stable_b', 'stable_c'} <= local:
            return 'sync2_tmr'
        if {'meta', 'stable'} <= local:
            return 'sync2'
        return None

    def first_flop(self, names):
        """For a flop of a synchronizer: (structure, instance, chain, bit). The first flop of a chain of
        hmd_sync2 or hmd_sync2_tmr, or any flop of hmd_reset_sync, which all take the reset."""
        for name in names:
            found = self.first_flop_named(name)
            if found:
                return found
        return None

    def first_flop_named(self, register):
        index = re.search(r'\[(\d+)\]$', register)
        index = index.group(1) if index else ''
        scope, local = scope_of(re.sub(r'\[\d+\]$', '', register))
        kind = self.kind(scope)
        if kind == 'sync2' and local == 'meta':
            return ('chain', scope, '', index)
        if kind == 'sync2_tmr' and re.fullmatch(r'meta_[abc]', local):
            parent = scope.rsplit('.', 1)[0] if '.' in scope else ''
            fifo = re.search(r'u_sync_[rw]ptr$', scope) and \
                any(p + '.copy_a' in self.net.wires for p in (parent + '.u_wptr_gray', parent + '.u_rptr_gray'))
            return ('gray' if fifo else 'chains', scope, local[-1], index)
        if kind == 'reset_sync' and re.fullmatch(r'chain_[abc]', local):
            return ('reset', scope, local[-1], index)
        return None

    def chain_output(self, names):
        for name in names:
            scope, local = scope_of(re.sub(r'\[\d+\]$', '', name))
            kind = self.kind(scope)
            if (kind == 'sync2' and local == 'stable') or \
                    (kind == 'sync2_tmr' and re.fullmatch(r'stable_[abc]', local)):
                return True
        return False

    def triplicated(self, names):
        """A register with copies _a, _b and _c beside it (hmd_tmr_reg, voted chains)."""
        for name in names:
            match = re.fullmatch(r'(.*)_([abc])', re.sub(r'\[\d+\]$', '', name))
            if match and all(f"{match.group(1)}_{c}" in self.net.wires for c in 'abc'):
                return True
        return False


# ALLOWANCES

def load_table(path):
    """Rows of the crossing table of doc/clocks.rst: (from, to, signal, kind)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as err:
        fail(f"no clock document: {err}")
    start = None
    for number, line in enumerate(lines):
        if re.match(r'From\s+To\s+Signal\s+Kind\s+Bound', line):
            start = number
            break
    if start is None:
        fail(f"{path}: no crossing table (From, To, Signal, Kind, Bound)")
    rule = lines[start - 1]
    spans = [m.span() for m in re.finditer(r'=+', rule)]
    if len(spans) != 5:
        fail(f"{path}: crossing table has {len(spans)} columns, not 5")
    rows = []
    for line in lines[start + 2:]:
        if re.fullmatch(r'[= ]+', line):
            break
        fields = [line[a:(spans[i + 1][0] if i + 1 < len(spans) else len(line))].strip()
                  for i, (a, _) in enumerate(spans)]
        if fields[0] and fields[3]:
            rows.append(fields)
        elif rows:
            rows[-1] = [(old + ' ' + new).strip() for old, new in zip(rows[-1], fields)]
    if not rows:
        fail(f"{path}: crossing table has no rows")
    return [(r[0], r[1], r[2], r[3]) for r in rows]


def load_allowances(path, table):
    allowances = []
    try:
        reader = csv.DictReader(open(path))
        for number, row in enumerate(reader, start=2):
            need = {'kind', 'source', 'destination', 'cells', 'signal'}
            if not need <= set(row) or any(row[k] is None for k in need):
                fail(f"{path}:{number}: row lacks one of {sorted(need)}")
            if row['kind'] not in ('level', 'held data'):
                fail(f"{path}:{number}: kind {row['kind']} is not level or held data")
            signal = ' '.join(row['signal'].split())
            cited = [t for t in table if signal in ' '.join(t[2].split()) and t[3] == row['kind']]
            if not cited:
                fail(f"{path}:{number}: no row of kind {row['kind']} with signal '{signal}' in doc/clocks.rst")
            allowances.append(dict(row, line=number, used=0))
    except OSError as err:
        fail(f"no allowance table: {err}")
    return allowances


def matches(register, pattern):
    """Glob on a register name in which only * is a wildcard. A final [low:high] takes a range of
    bits, and brackets are otherwise literal."""
    bits = re.fullmatch(r'(.*)\[(\d+):(\d+)\]', pattern)
    if bits:
        pattern = bits.group(1) + '[*]'
    expression = re.escape(pattern).replace(r'\*', '.*')
    if not re.fullmatch(expression, register):
        return False
    if bits:
        index = int(register.rsplit('[', 1)[1].rstrip(']'))
        return int(bits.group(2)) <= index <= int(bits.group(3))
    return True


def allowed(allowances, kind, source, destination, register):
    for row in allowances:
        if row['kind'] != kind:
            continue
        if row['source'] not in ('*', source) or row['destination'] not in ('*', destination):
            continue
        if matches(register, row['cells']):
            row['used'] += 1
            return row
    return None


# TIMING GRAPH

def lut_depends(init, pin):
    value = parse_int(init)
    shift = 'ABCD'.index(pin)
    return any(((value >> i) & 1) != ((value >> (i | (1 << shift))) & 1)
               for i in range(16) if not i & (1 << shift))


class Graph:
    """Combinational arcs, sequential endpoints and launch points of every cell."""

    def __init__(self, netlist, clocks):
        self.net = netlist
        self.clocks = clocks
        self.arcs = {}            # output bit -> input bits
        self.launch = {}          # output bit -> (domain, source cell text, kind)
        self.endpoints = []       # (domain, cell, pin text, bit, kind)
        self.memories = []        # (write domain, read domain, cell, type)
        self.unsupported = collections.Counter()
        self.ff_count = collections.Counter()
        self.build()

    def domain(self, cell, pin):
        bits = bits_of(cell, pin)
        if not bits:
            return None
        return self.clocks.trace(bits[0])[0]

    def add_arcs(self, cell, outputs, inputs):
        ins = [b for p in inputs for b in bits_of(cell, p) if isinstance(b, int)]
        for port in outputs:
            for bit in bits_of(cell, port):
                if isinstance(bit, int):
                    self.arcs[bit] = ins

    def build(self):
        for name, cell in self.net.cells.items():
            kind = cell['type']
            ports = cell.get('port_directions', {})
            if kind in IGNORED:
                continue
            if kind in FF_TYPES:
                self.add_ff(name, cell)
            elif kind == 'LUT4':
                init = cell['parameters']['INIT']
                self.add_arcs(cell, ['Z'], [p for p in 'ABCD' if lut_depends(init, p)])
            elif kind == 'CCU2C':
                self.add_arcs(cell, ['S0'], ['A0', 'B0', 'C0', 'D0', 'CIN'])
                self.add_arcs(cell, ['S1', 'COUT'], ['A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1', 'CIN'])
            elif kind == 'MULT18X18D':
                clocked = [p for p in MULT_CLOCKS if any(isinstance(b, int) for b in bits_of(cell, p))]
                if clocked:
                    self.add_mult(name, cell, clocked)
                    continue
                self.add_arcs(cell, [p for p, d in ports.items() if d == 'output'],
                              [p for p, d in ports.items() if d == 'input'])
            elif kind == 'TRELLIS_IO':
                self.add_arcs(cell, ['O'], ['B'])
            elif kind in COMB_TYPES:
                self.add_arcs(cell, [p for p, d in ports.items() if d == 'output'],
                              [p for p, d in ports.items() if d == 'input'])
            elif kind == 'TRELLIS_DPR16X4':
                self.add_dpr(name, cell)
            elif kind == 'DP16KD':
                self.add_ebr(name, cell)
            elif kind in GEARBOXES:
                self.add_gearbox(name, cell, kind)
            elif kind == 'EHXPLLL':
                for bit in bits_of(cell, 'LOCK'):
                    if isinstance(bit, int):
                        self.launch[bit] = ('async', f"{name}.LOCK", 'lock')
            elif kind in CLOCK_PASS or kind in CLOCK_SOURCES:
                continue
            else:
                self.unsupported[kind] += 1

    def add_ff(self, name, cell):
        domain = self.domain(cell, 'CLK')
        self.ff_count[domain] += 1
        q = bits_of(cell, 'Q')[0]
        self.launch[q] = (domain, name, 'ff')
        asynchronous = cell['parameters'].get('SRMODE', 'LSR_OVER_CE') == 'ASYNC'
        for pin in ('DI', 'M', 'CE', 'LSR'):
            for bit in bits_of(cell, pin):
                if isinstance(bit, int):
                    label = 'LSR async' if pin == 'LSR' and asynchronous else pin
                    self.endpoints.append((domain, name, label, bit, 'ff', q))

    def add_dpr(self, name, cell):
        domain = self.domain(cell, 'WCK')
        rad = [b for b in bits_of(cell, 'RAD') if isinstance(b, int)]
        if domain.startswith('?constant'):
            # Never written, a ROM: the output follows the read address alone.
            self.add_arcs(cell, ['DO'], ['RAD'])
            return
        for pin in ('DI', 'WAD', 'WRE'):
            for bit in bits_of(cell, pin):
                if isinstance(bit, int):
                    self.endpoints.append((domain, name, pin, bit, 'ram', None))
        for bit in bits_of(cell, 'DO'):
            if isinstance(bit, int):
                self.arcs[bit] = rad
                self.launch[bit] = (domain, name, 'ram')
        readers = set()
        self.memories.append([domain, readers, name, 'distributed RAM'])

    def add_ebr(self, name, cell):
        params = cell['parameters']
        width_a = parse_int(params.get('DATA_WIDTH_A', 18))
        width_b = parse_int(params.get('DATA_WIDTH_B', 18))
        clock_a, clock_b = self.domain(cell, 'CLKA'), self.domain(cell, 'CLKB')
        # A 36-bit port is the pseudo dual-port mode: every data input is written through port A and
        # every data output is read through port B.
        for pin, bits in cell['connections'].items():
            direction = cell['port_directions'].get(pin)
            side = pin[-1] if pin[:-1] in ('CLK', 'CE', 'OCE', 'WE', 'RST') else None
            match = re.fullmatch(r'(DI|DO|AD|CS)([AB])\d+', pin)
            if match:
                side = match.group(2)
                if match.group(1) == 'DI' and width_a == 36:
                    side = 'A'
                if match.group(1) == 'DO' and width_b == 36:
                    side = 'B'
            if pin == 'OCEA' and width_b == 36:
                side = 'B'
            if side is None or pin.startswith('CLK'):
                continue
            domain = clock_a if side == 'A' else clock_b
            if domain.startswith('?constant'):
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == 'output':
                    self.launch[bit] = (domain, name, 'ebr')
                else:
                    self.endpoints.append((domain, name, pin, bit, 'ram', None))
        write_a = width_a == 36 or any(isinstance(b, int) or b == '1' for b in bits_of(cell, 'WEA'))
        write_b = width_a != 36 and any(isinstance(b, int) or b == '1' for b in bits_of(cell, 'WEB'))
        if clock_a != clock_b and not (clock_a + clock_b).count('?constant'):
            if write_a:
                self.memories.append([clock_a, {clock_b}, name, 'EBR'])
            if write_b:
                self.memories.append([clock_b, {clock_a}, name, 'EBR'])

    def add_mult(self, name, cell, clocked):
        # A multiplier with a register on every path from its inputs to its outputs is a clocked
        # cell of one domain: its data inputs are endpoints and its outputs launch. Any other use
        # of its registers, or clocks of two domains, is left to the unmodelled list.
        params = cell['parameters']
        def used(key):
            return str(params.get(key, 'NONE')).strip() != 'NONE'
        inputs_registered = used('REG_INPUTA_CLK') and used('REG_INPUTB_CLK')
        later_registered = used('REG_PIPELINE_CLK') or used('REG_OUTPUT_CLK')
        domains = {self.domain(cell, pin) for pin in clocked}
        if len(domains) != 1 or not (inputs_registered or later_registered):
            self.unsupported['MULT18X18D with registers'] += 1
            return
        domain = domains.pop()
        for pin, bits in cell['connections'].items():
            direction = cell['port_directions'].get(pin)
            if pin in MULT_CLOCKS or re.fullmatch(r'(CE|RST)\d', pin):
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == 'output':
                    self.launch[bit] = (domain, name, 'mult')
                else:
                    self.endpoints.append((domain, name, pin, bit, 'mult', None))

    def add_gearbox(self, name, cell, kind):
        domain = self.domain(cell, GEARBOXES[kind])
        for pin, direction in cell['port_directions'].items():
            if pin in ('SCLK', 'ECLK') or (kind.startswith('I') and pin == 'D'):
                continue
            for bit in bits_of(cell, pin):
                if not isinstance(bit, int):
                    continue
                if direction == 'output':
                    if kind.startswith('I'):
                        self.launch[bit] = (domain, name, 'ff')
                else:
                    self.endpoints.append((domain, name, pin, bit, 'gearbox', None))

    def reach(self, start):
        """Launching domains of a net with the largest number of cells on the way, per domain."""
        memo = self.memo_reach
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if not expanded and bit in memo:
                continue
            if bit in self.launch and bit not in self.arcs:
                memo[bit] = {self.launch[bit][0]: 0}
                continue
            if bit not in self.arcs:
                memo[bit] = {'pin': 0} if bit in self.net.pins else {}
                continue
            if not expanded:
                memo[bit] = None
                stack.append((bit, True))
                for child in self.arcs[bit]:
                    if child not in memo:
                        stack.append((child, False))
                continue
            result = {}
            if bit in self.launch:
                result[self.launch[bit][0]] = 0
            for child in self.arcs[bit]:
                sub = memo.get(child)
                if sub is None:
                    self.loops += 1
                    continue
                for domain, depth in sub.items():
                    result[domain] = max(result.get(domain, -1), depth + 1)
            memo[bit] = result
        return memo[start]

    def behind_flag(self, cell, structures):
        """Whether a synchronizer output of the cell's own domain reaches its data or enable."""
        seen = set()
        stack = [b for pin in ('DI', 'CE', 'M', 'LSR') for b in bits_of(self.net.cells[cell], pin)
                 if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.launch and self.launch[bit][2] == 'ff':
                if structures.chain_output(self.net.names(self.launch[bit][1], bit)):
                    return True
                continue
            stack.extend(self.arcs.get(bit, []))
        return False

    def sources(self, start, domain):
        """Launch points of one domain behind a net: {(cell, kind, q bit): largest depth}."""
        found = {}
        seen = {}
        stack = [(start, 0)]
        while stack:
            bit, depth = stack.pop()
            if seen.get(bit, -1) >= depth:
                continue
            seen[bit] = depth
            if bit in self.launch and self.launch[bit][0] == domain:
                key = (self.launch[bit][1], self.launch[bit][2], bit)
                found[key] = max(found.get(key, -1), depth)
            for child in self.arcs.get(bit, []):
                if domain in (self.memo_reach.get(child) or {}):
                    stack.append((child, depth + 1))
        return found


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--clocks', default='flow/clocks.csv')
    parser.add_argument('--allow', default='flow/crossings.csv')
    parser.add_argument('--doc', default='doc/clocks.rst')
    parser.add_argument('--max-list', type=int, default=100000)
    parser.add_argument('--sources', type=int, default=6)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    clocks = Clocks(netlist, load_clocks(args.clocks))
    table = load_table(args.doc)
    allowances = load_allowances(args.allow, table)
    structures = Structures(netlist)
    graph = Graph(netlist, clocks)
    graph.memo_reach = {}
    graph.loops = 0

    failures = []
    for kind, count in sorted(graph.unsupported.items()):
        failures.append(('cell type not modelled', kind, f"{count} cells", []))

    print("crossings: flip-flops per clock")
    for domain in sorted(graph.ff_count):
        print(f"  {domain:<24} {graph.ff_count[domain]:>7}")
        if domain.startswith('?'):
            failures.append(('clock not traced to a source of flow/clocks.csv', domain[1:],
                             f"{graph.ff_count[domain]} flip-flops", []))

    # One endpoint is one sampled pin with registers of another domain behind it
    counts = collections.defaultdict(collections.Counter)
    chains = collections.defaultdict(set)
    for domain, cell, pin, bit, kind, q in graph.endpoints:
        reach = graph.reach(bit)
        foreign = [d for d in reach if d not in (domain, 'pin', 'async')]
        if not foreign:
            continue
        register = netlist.register_name(cell, q) if kind == 'ff' else f"{cell}.{pin}"
        first = structures.first_flop(netlist.names(cell, q)) if kind == 'ff' else None
        destination = f"{register} ({cell}" + (f" pin {pin})" if kind == 'ff' and pin != 'DI' else ')')

        for source_domain in foreign:
            pair = (source_domain, domain)
            launches = graph.sources(bit, source_domain)
            for key in launches:
                if key[1] == 'ram':
                    for memory in graph.memories:
                        if memory[2] == key[0]:
                            memory[1].add(domain)
            registers = {k: v for k, v in launches.items() if k[1] != 'ram'}
            if not registers:
                continue
            depth = max(registers.values())
            tmr = [k for k in registers if k[1] == 'ff' and structures.triplicated(netlist.names(k[0], k[2]))]
            source_cells = sorted(k[0] for k in launches if k[1] != 'ram')

            structure = None
            if first and pin == 'DI' and first[0] in ('chain', 'chains', 'gray'):
                structure = first[0]
                chains[(first[1], first[3])].add(first[2])
            elif first and first[0] == 'reset' and pin == 'LSR async':
                structure = 'reset'
            elif allowed(allowances, 'held data', source_domain, domain, register):
                structure = 'held'

            causes = []
            if structure is None:
                causes.append('no synchronizer')
            if structure == 'held' and not graph.behind_flag(cell, structures):
                causes.append('held data not sampled behind a synchronized flag')
            if structure in ('chain', 'chains', 'gray', 'reset') and depth > 1:
                causes.append(f"{depth} levels of logic before the first flop")
            if structure == 'chain' and tmr:
                causes.append('TMR value into one chain')
            elif structure == 'chain' and not allowed(allowances, 'level', source_domain, domain, register):
                causes.append('one chain where doc/clocks.rst names no single-chain level')
            counts[pair][structure or 'none'] += 1
            if causes:
                counts[pair]['failed'] += 1
                failures.append((', '.join(causes), f"{source_domain} -> {domain}", destination,
                                 source_cells))

    # Three chains must stay three after synthesis
    for (scope, index), copies in sorted(chains.items()):
        if copies != {''} and copies != {'a', 'b', 'c'}:
            failures.append(('chains merged by synthesis', scope, f"bit {index} has chains {sorted(copies)}", []))

    for write, readers, cell, kind in graph.memories:
        for reader in sorted(readers - {write}):
            counts[(write, reader)]['memory'] += 1

    # REPORT
    columns = ['chain', 'chains', 'gray', 'reset', 'held', 'memory', 'none', 'failed']
    header = ['source', 'destination', 'one chain', 'three', 'FIFO gray', 'reset', 'held data',
              'memories', 'none', 'failed']
    print("\ncrossings: endpoints per domain pair")
    print('  ' + ''.join(f"{h:>12}" for h in header))
    for pair in sorted(counts):
        row = [pair[0], pair[1]] + [str(counts[pair][c]) for c in columns]
        print('  ' + ''.join(f"{x:>12}" for x in row))

    for row in allowances:
        if not row['used']:
            print(f"crossings: note, {args.allow}:{row['line']} ({row['cells']}) matched no crossing")
    if graph.loops:
        failures.append(('combinational loop', '', f"{graph.loops} arcs", []))

    if failures:
        grouped = collections.Counter(f[0] for f in failures)
        print(f"\ncrossings: {len(failures)} failures")
        for cause, number in sorted(grouped.items()):
            print(f"  {number:>5}  {cause}")
        registers = collections.Counter()
        for cause, pair, destination, _ in failures:
            register = re.sub(r'_[abc]$', '_[abc]', re.sub(r'\[\d+\]$', '', destination.split(' (')[0]))
            registers[(pair, register, cause)] += 1
        print("\ncrossings: failing endpoints per register")
        for (pair, register, cause), number in sorted(registers.items()):
            print(f"  {number:>5}  {pair:<24} {register:<48} {cause}")
        print()
        for cause, pair, destination, names in sorted(failures, key=lambda f: (f[1], f[2]))[:args.max_list]:
            shown = '; '.join(names[:args.sources]) + \
                (f"; and {len(names) - args.sources} more" if len(names) > args.sources else '')
            print(f"crossings: {cause}: {pair}: {destination}" + (f" <- {shown}" if shown else ''))
        if len(failures) > args.max_list:
            print(f"crossings: {len(failures) - args.max_list} more failures not listed")
        sys.exit("crossings: FAIL")
    print("crossings: PASS")


if __name__ == '__main__':
    main()
