#!/usr/bin/env python3
# Functional patch from two synthesized netlists
#
# Registers, macros and pads keep their names from synthesis to the routed database, while gate and net names do
# not. Each input pin of those cells, and each output port, is therefore compared by the function of its fan-in
# cone over random patterns at the leaves, in the released database and in the new synthesis. A pin whose function
# changed takes the new synthesis's cone, whose gates are matched by structure against the database from the leaves
# up, so that only the gates that the database lacks are added.

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
import threading


# Liberty

def liberty_groups(text, kind):
    """Yield (name, body) for every group of this kind, with nested braces matched."""
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find('}', position)
            opening = text.find('{', position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_groups(text, 'cell'):
            pins = {}
            functions = {}
            for kind in ('pin', 'bus'):
                for pin, pin_body in liberty_groups(body, kind):
                    direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                    if direction:
                        pins.setdefault(pin, direction.group(1))
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        functions[pin] = function.group(1)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


# Netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, library, unmodelled=('bondpad_70x70', 'sg13g2_Corner', 'sg13g2_Filler*')):
        self.library = library
        self.unmodelled = set(unmodelled)
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        self.ports(body)
        statements = re.split(r';\s*\n', body)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith(('wire', 'input', 'output', 'assign', '//', '/*')):
                if statement.startswith('assign'):
                    raise SystemExit('eco_patch: assign statements are not expected: %s' % statement[:80])
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit('eco_patch: cannot read statement: %s' % statement[:120])
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*?)\s*\)', connections):
                value = value.strip()
                if not value:
                    continue
                if value.startswith('{'):
                    parts = [unescape(part) for part in re.findall(r'\\\S+\s|[^,{}\s]+', value[1:-1])]
                    width = len(parts)
                    for index, part in enumerate(parts):
                        pins['%s[%d]' % (pin, width - 1 - index)] = part
                else:
                    pins[pin] = unescape(value)
            self.instances[name] = (master, pins)
        self.connect()

    def ports(self, body):
        for kind, msb, lsb, name in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', body, re.M):
            names = [name] if msb == '' else ['%s[%d]' % (name, bit)
                                              for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if kind == 'input' else self.outputs).update(names)

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            # bond pads have a layout and no timing view
            if self.unmodelled_cell(master):
                return 'inout'
            raise SystemExit('eco_patch: no Liberty cell for %s' % master)
        base = pin.split('[')[0]
        if base not in cell['pins']:
            raise SystemExit('eco_patch: no pin %s on %s' % (pin, master))
        return cell['pins'][base]

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith(("1'b", "1'h")):
                    continue
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def unmodelled_cell(self, master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in self.unmodelled)

    def is_logic(self, master):
        if self.unmodelled_cell(master):
            return False
        cell = self.library[master]
        return not cell['sequential'] and master.startswith('sg13g2_') and not master.startswith('sg13g2_IOPad') \
            and bool(cell['functions'])

    def is_buffer(self, master):
        cell = self.library[master]
        outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
        return self.is_logic(master) and len(outputs) == 1 and \
            cell['functions'].get(outputs[0], '').strip('() ') in [pin for pin, direction in cell['pins'].items()
                                                                     if direction == 'input']

    def tie_value(self, master):
        function = self.library[master]['functions']
        values = [value.strip() for value in function.values()]
        if values and all(value in ('0', '1', "1'b0", "1'b1") for value in values):
            return values[0][-1]
        return None

    def endpoints(self):
        """Input pins of registers, macros and pads, and output ports, each with its net."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.is_logic(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != 'output':
                    points[(name, pin)] = net
        for port in self.outputs:
            points[('port', port)] = port
        return points

    def data_inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != 'output')


def family(master):
    return re.sub(r'_\d+$', '', master)


# Liberty functions

def translate_function(text, form):
    """A Liberty function written out in another form.

    form maps 'not', 'and', 'or' and 'xor' to templates, '0' and '1' to constants, and 'pin' to a function of a pin
    name. Precedence runs from ! and ' through ^ and & (or *, or a blank) to | (or +)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            value = form['not'] % primary()
        elif token == '(':
            value = either()
            take()
        elif token in ('0', '1'):
            value = form[token]
        else:
            value = form['pin'](token)
        while peek() == "'":
            take()
            value = form['not'] % value
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = form['xor'] % (value, primary())
        return value

    def both():
        value = exclusive()
        while peek() in ('&', '*') or (peek() is not None and peek() not in ('|', '+', ')')):
            if peek() in ('&', '*'):
                take()
            value = form['and'] % (value, exclusive())
        return value

    def either():
        value = both()
        while peek() in ('|', '+'):
            take()
            value = form['or'] % (value, both())
        return value

    result = either()
    if position[0] != len(tokens):
        raise SystemExit('eco_patch: cannot read Liberty function %r' % text)
    return result


# Python over pin values held as integers of many patterns, and SMT-LIB over Boolean terms
PYTHON_FORM = {'not': '(~%s & MASK)', 'and': '(%s & %s)', 'or': '(%s | %s)', 'xor': '(%s ^ %s)', '0': '0',
               '1': 'MASK', 'pin': lambda pin: 'pins[%r]' % pin}
SMT_FORM = {'not': '(not %s)', 'and': '(and %s %s)', 'or': '(or %s %s)', 'xor': '(xor %s %s)', '0': 'false',
            '1': 'true'}


# Random simulation of the combinational logic
# Every leaf (register, latch, macro or pad output, input port) takes the same random patterns in each netlist,
# chosen from its name, so a net's value over the patterns is a signature of its function of the leaves.

class Simulation:
    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.values = {}
        self.functions = {}

    def leaf(self, name):
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
        return random.Random(seed).getrandbits(self.patterns)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = translate_function(self.netlist.library[master]['functions'][pin], PYTHON_FORM)
            self.functions[key] = eval('lambda pins, MASK: ' + expression)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        if net.startswith("1'b"):
            result = self.mask if net.endswith('1') else 0
        elif net in netlist.driver:
            name, pin = netlist.driver[net]
            master = netlist.instances[name][0]
            if not netlist.is_logic(master):
                # a register's inverted output is the complement of its true one, whichever the netlist uses
                if pin in ('Q_N', 'QN'):
                    result = ~self.leaf('%s/Q' % name) & self.mask
                else:
                    result = self.leaf('%s/%s' % (name, pin))
            else:
                pins = {input_pin: self.value(source) for input_pin, source in netlist.data_inputs(name)}
                result = self.function(master, pin)(pins, self.mask)
        elif net in netlist.inputs:
            result = self.leaf('port ' + net)
        else:
            raise SystemExit('eco_patch: net %s has no driver' % net)
        self.values[net] = result
        return result


# Proofs of candidate matches
# A net of the new netlist may reuse a database net only when the solver proves both equal as functions of the
# leaves. Random patterns pick the candidates, and a rare difference that they miss is then refused.

class Prover:
    def __init__(self, command, timeout_ms):
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.symbols = {}
        self.proved = 0
        self.refused = 0
        self.send('(set-option :timeout %d)' % timeout_ms)

    def send(self, text):
        self.process.stdin.write(text + '\n')

    def ask(self, text):
        self.send(text)
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ('sat', 'unsat', 'unknown'):
            raise SystemExit('eco_patch: the solver answered %r' % answer)
        return answer

    def symbol(self, key):
        if key not in self.symbols:
            self.symbols[key] = 's%d' % len(self.symbols)
        return self.symbols[key]

    def leaf(self, name):
        symbol = self.symbol(('leaf', name))
        if symbol not in self.defined:
            self.send('(declare-const %s Bool)' % symbol)
            self.defined.add(symbol)
        return symbol

    def term(self, netlist, tag, net):
        """The symbol of a net of one netlist, defining its cone down to the leaves first."""
        symbol = self.symbol((tag, net))
        if symbol in self.defined:
            return symbol
        stack = [net]
        while stack:
            current = stack[-1]
            current_symbol = self.symbol((tag, current))
            if current_symbol in self.defined:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.send('(define-fun %s () Bool %s)' % (current_symbol, 'true' if current.endswith('1') else 'false'))
            elif current in netlist.driver:
                name, pin = netlist.driver[current]
                master = netlist.instances[name][0]
                if not netlist.is_logic(master):
                    if pin in ('Q_N', 'QN'):
                        body = '(not %s)' % self.leaf('%s/Q' % name)
                    else:
                        body = self.leaf('%s/%s' % (name, pin))
                    self.send('(define-fun %s () Bool %s)' % (current_symbol, body))
                else:
                    inputs = netlist.data_inputs(name)
                    missing = [source for _, source in inputs if self.symbol((tag, source)) not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    pins = {input_pin: self.symbol((tag, source)) for input_pin, source in inputs}
                    body = translate_function(netlist.library[master]['functions'][pin], dict(SMT_FORM, pin=pins.__getitem__))
                    self.send('(define-fun %s () Bool %s)' % (current_symbol, body))
            elif current in netlist.inputs:
                self.send('(define-fun %s () Bool %s)' % (current_symbol, self.leaf('port ' + current)))
            else:
                raise SystemExit('eco_patch: net %s has no driver' % current)
            self.defined.add(current_symbol)
            stack.pop()
        return symbol

    def equal(self, first, second):
        self.send('(push 1)')
        self.send('(assert (not (= %s %s)))' % (first, second))
        answer = self.ask('(check-sat)')
        self.send('(pop 1)')
        if answer == 'unsat':
            self.proved += 1
            return True
        self.refused += 1
        return False


# Patch against the database

class Patch:
    """Gates of the new cones, matched against the database from the leaves up.

    A gate of the new netlist first reuses a database gate of the same kind (drive strength aside) on the same inputs
    (buffers aside). Failing that, its net reuses a database net that random patterns give the same values and the
    solver proves equal. Only a gate with neither is added."""

    def __init__(self, new, database, simulation_new, simulation_database, prover, prefix):
        self.new = new
        self.database = database
        self.simulation_new = simulation_new
        self.prover = prover
        self.prefix = prefix
        self.cells = []
        self.mapped = {}
        self.reused = 0
        self.proved = 0
        self.counter = 0
        self.patterns = simulation_new.patterns
        self.by_value = {}
        for net in list(database.driver) + sorted(database.inputs):
            value = simulation_database.value(net)
            if self.distinct(value):
                self.by_value.setdefault(value, []).append(net)
        self.index = {}
        for name, (master, pins) in database.instances.items():
            if not database.is_logic(master) or database.is_buffer(master) or database.tie_value(master) is not None:
                continue
            inputs = tuple((pin, self.root(net)) for pin, net in database.data_inputs(name))
            for pin, net in pins.items():
                if database.direction(master, pin) == 'output':
                    self.index.setdefault((family(master), pin, inputs), net)

    def distinct(self, value):
        """Values that random patterns tell apart: a net that is 0 or 1 in nearly every pattern is never matched."""
        ones = bin(value).count('1')
        return self.patterns // 64 <= ones <= self.patterns - self.patterns // 64

    def proved_match(self, net):
        """A database net that the solver proves equal to this net of the new netlist, if random patterns offer one."""
        value = self.simulation_new.value(net)
        if not self.distinct(value):
            return None
        for candidate in self.by_value.get(value, [])[:3]:
            if self.prover.equal(self.prover.term(self.new, 'new', net),
                                 self.prover.term(self.database, 'database', candidate)):
                self.proved_match_found = candidate
                return candidate
        return None

    def root(self, net):
        """The net behind any chain of buffers, in the database."""
        database = self.database
        while net in database.driver:
            name, pin = database.driver[net]
            if not database.is_buffer(database.instances[name][0]):
                break
            net = database.data_inputs(name)[0][1]
        return net

    def fresh(self, kind):
        self.counter += 1
        return '%s%s_%d' % (self.prefix, kind, self.counter)

    def constant(self, value):
        key = 'const' + value
        if key not in self.mapped:
            name = self.fresh('tie')
            net = self.fresh('net')
            master = 'sg13g2_tiehi' if value == '1' else 'sg13g2_tielo'
            pin = 'L_HI' if value == '1' else 'L_LO'
            self.cells.append({'name': name, 'master': master, 'pins': {pin: net}, 'new_nets': [net]})
            self.mapped[key] = net
        return self.mapped[key]

    def leaf(self, name, pin):
        """The database net on a register, macro or pad pin; Q_N missing on a scan flop is made by an inverter."""
        if name not in self.database.instances:
            raise SystemExit('eco_patch: %s is not in the database' % name)
        master, pins = self.database.instances[name]
        if pin in pins:
            return pins[pin]
        if pin == 'Q_N' and 'Q' in pins:
            key = 'inverted ' + name
            if key not in self.mapped:
                cell = self.fresh('cell')
                net = self.fresh('net')
                self.cells.append({'name': cell, 'master': 'sg13g2_inv_1', 'pins': {'A': pins['Q'], 'Y': net},
                                   'new_nets': [net]})
                self.mapped[key] = net
            return self.mapped[key]
        raise SystemExit('eco_patch: %s has no pin %s in the database' % (name, pin))

    def map(self, net):
        """The database net that carries the new netlist's net, adding the gates that the database lacks."""
        if net in self.mapped:
            return self.mapped[net]
        new = self.new
        if net.startswith("1'b"):
            result = self.constant(net[-1])
        elif net in new.driver and not new.is_logic(new.instances[new.driver[net][0]][0]):
            result = self.leaf(*new.driver[net])
        elif net in new.inputs:
            result = net
        else:
            name, pin = new.driver[net]
            master = new.instances[name][0]
            tie = new.tie_value(master)
            if tie is not None:
                result = self.constant(tie)
            elif new.is_buffer(master):
                result = self.map(new.data_inputs(name)[0][1])
            elif self.proved_match(net) is not None:
                result = self.proved_match_found
                self.proved += 1
            else:
                inputs = [(input_pin, self.map(source)) for input_pin, source in new.data_inputs(name)]
                key = (family(master), pin, tuple((input_pin, self.root(source)) for input_pin, source in inputs))
                if key in self.index:
                    result = self.index[key]
                    self.reused += 1
                else:
                    cell = self.fresh('cell')
                    result = self.fresh('net')
                    pins = dict(inputs)
                    pins[pin] = result
                    self.cells.append({'name': cell, 'master': master, 'pins': pins, 'new_nets': [result]})
                    self.index[key] = result
        self.mapped[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description='functional patch from two synthesized netlists')
    parser.add_argument('--old', required=True, help='netlist synthesized from the released RTL')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--database', required=True, help='netlist of the released routed database')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--inserted', action='append', default=[],
                        help='INSTANCE/PIN or port/NAME pattern that layout rewires (scan), left out of the comparison')
    parser.add_argument('--patterns', type=int, default=2048)
    parser.add_argument('--solver', default='z3 -in -smt2', help='SMT-LIB solver that reads its standard input')
    parser.add_argument('--solver-timeout-ms', type=int, default=20000)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True, help='patch, a line an item')
    arguments = parser.parse_args()

    print('eco_patch: reading Liberty')
    library = read_liberty(arguments.liberty)
    print('eco_patch: reading the netlists')
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    database = Netlist(arguments.database, library)
    print('eco_patch: %d, %d and %d instances' % (len(old.instances), len(new.instances), len(database.instances)))

    # Find the endpoints whose function changed, against the old synthesis and against the database
    old_points = old.endpoints()
    new_points = new.endpoints()
    database_points = database.endpoints()
    if set(old_points) != set(new_points):
        added = sorted(set(new_points) - set(old_points))[:10]
        removed = sorted(set(old_points) - set(new_points))[:10]
        raise SystemExit('eco_patch: registers, macros or pads differ (new %s, gone %s); a patch cannot add them'
                         % (added, removed))
    missing = sorted(point for point in new_points if point not in database_points)
    if missing:
        raise SystemExit('eco_patch: endpoints missing from the database: %s' % missing[:10])
    old_simulation = Simulation(old, arguments.patterns)
    new_simulation = Simulation(new, arguments.patterns)
    database_simulation = Simulation(database, arguments.patterns)
    skipped = [point for point in new_points
               if any(fnmatch.fnmatch('%s/%s' % point, pattern) for pattern in arguments.inserted)]
    compared = sorted(point for point in new_points if point not in skipped)
    changed = [point for point in compared
               if new_simulation.value(new_points[point]) != database_simulation.value(database_points[point])]
    changed_from_old = [point for point in compared
                        if new_simulation.value(new_points[point]) != old_simulation.value(old_points[point])]
    print('eco_patch: %d endpoints compared over %d random patterns, %d left out as rewired by scan'
          % (len(compared), arguments.patterns, len(skipped)))
    print('eco_patch: %d changed against the database, %d against the old synthesis'
          % (len(changed), len(changed_from_old)))
    for point in changed:
        print('  changed: %s/%s' % point)
    if changed != changed_from_old:
        differing = sorted(set(changed) ^ set(changed_from_old))[:10]
        raise SystemExit('eco_patch: the database and the old synthesis disagree at %s' % differing)
    ports = [point[1] for point in changed if point[0] == 'port']
    if ports:
        raise SystemExit('eco_patch: output ports changed (%s); ports are kept' % ports)
    if not changed:
        raise SystemExit('eco_patch: no endpoint changed, so there is nothing to patch')

    # Map the changed cones into the database
    prover = Prover(arguments.solver.split(), arguments.solver_timeout_ms)
    patch = Patch(new, database, new_simulation, database_simulation, prover, arguments.prefix)
    reconnect = []
    for name, pin in changed:
        net = patch.map(new_points[(name, pin)])
        reconnect.append({'instance': name, 'pin': pin, 'net': net, 'was': database_points[(name, pin)]})
    counts = {}
    for cell in patch.cells:
        counts[cell['master']] = counts.get(cell['master'], 0) + 1
    print('eco_patch: %d gates added, %d gates matched in the database by structure, %d nets by proof, '
          '%d pins reconnected' % (len(patch.cells), patch.reused, patch.proved, len(reconnect)))
    print('eco_patch: the solver proved %d candidate matches and refused %d' % (prover.proved, prover.refused))
    for master in sorted(counts):
        print('  added: %4d %s' % (counts[master], master))

    # Write the patch a line an item, names separated by blanks, for the edit stage
    with open(arguments.out, 'w') as out:
        out.write('# patch written by flow/eco_patch.py: %d changed endpoints, %d gates added, %d matched, %d proved\n'
                  % (len(changed), len(patch.cells), patch.reused, patch.proved))
        for point in changed:
            out.write('changed %s %s\n' % point)
        for cell in patch.cells:
            for net in cell['new_nets']:
                out.write('net %s\n' % net)
        for cell in patch.cells:
            pins = ' '.join('%s %s' % (pin, net) for pin, net in sorted(cell['pins'].items()))
            out.write('cell %s %s %s\n' % (cell['name'], cell['master'], pins))
        for move in reconnect:
            out.write('reconnect %s %s %s %s\n' % (move['instance'], move['pin'], move['net'], move['was']))
    print('eco_patch: wrote %s' % arguments.out)


# Cones are walked by recursion, so the work runs in a thread with a large stack
def run():
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code if stop.code is not None else 0)
    except Exception:
        import traceback
        traceback.print_exc()
        outcome.append(1)
    else:
        outcome.append(0)


if __name__ == '__main__':
    outcome = []
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    code = outcome[0] if outcome else 1
    if isinstance(code, str):
        print(code, file=sys.stderr)
        code = 1
    sys.exit(code)
