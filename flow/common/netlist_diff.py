#!/usr/bin/env python3
"""Registers whose next state differs between two synthesised netlists, and a layout patch for them."""

import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def fail(message):
    print(f'FAIL netlist_diff: {message}')
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt', errors='replace') as handle:
        return handle.read()


def read_functions(liberty_files):
    """Output functions of the combinational cells, by cell and pin, and the file of each cell."""
    functions = {}
    sources = {}
    for path in liberty_files:
        text = read_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if SEQUENTIAL.search(body):
                continue
            pins = {}
            pin_starts = [(match.start(), match.group(1))
                          for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin_start:pin_end])
                if function:
                    pins[pin] = ' '.join(function.group(1).split())
            if pins:
                functions[name] = pins
                sources[name] = path
    return functions, sources


def run_yosys(script, log):
    result = subprocess.run(['yosys', '-q', '-l', str(log), '-p', script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        fail(f'yosys stopped, see {log}')


def read_netlist(netlist, top, liberty_files, work, tag):
    """The netlist as Yosys JSON, with the library cells as black boxes."""
    output = work / f'{tag}.json'
    reads = ''.join(f'read_liberty -lib {path}; ' for path in liberty_files)
    run_yosys(f'{reads}read_verilog {netlist}; hierarchy -top {top}; write_json {output}',
              work / f'{tag}_read.log')
    with open(output) as handle:
        return json.load(handle)['modules']


class Module:
    """One module of one netlist: drivers, cut points and comparison keys of its bits."""

    def __init__(self, name, body, functions, modules):
        self.name = name
        self.ports = body['ports']
        self.cells = body['cells']
        self.netnames = body['netnames']
        self.functions = functions
        self.modules = modules
        self.drivers = {}
        for port, info in self.ports.items():
            if info['direction'] == 'input':
                for index, bit in enumerate(info['bits']):
                    self.drivers[bit] = ('port', port, index)
        self.keys = {}
        for cell, info in self.cells.items():
            if not self.combinational(info['type']):
                key = REGISTER_SUFFIX.sub('', cell)
                if key in self.keys:
                    fail(f'{name}: {cell} and {self.keys[key]} have the same register name')
                self.keys[key] = cell
            for pin, direction in info['port_directions'].items():
                if direction == 'output':
                    for index, bit in enumerate(info['connections'][pin]):
                        self.drivers[bit] = ('cell', cell, pin, index)
        self.signatures = {}

    def combinational(self, cell_type):
        return cell_type in self.functions and cell_type not in self.modules

    def buffer(self, cell):
        pins = self.functions.get(cell['type'], {})
        inputs = [pin for pin, direction in cell['port_directions'].items() if direction == 'input']
        return len(pins) == 1 and len(inputs) == 1 and \
            re.fullmatch(r'\(?\s*' + inputs[0] + r'\s*\)?', next(iter(pins.values())))

    def kind(self, cell):
        """Cell type of a cut point without its drive strength and threshold flavour."""
        cell_type = self.cells[cell]['type']
        return re.sub(r'x(p?\d+)[a-z]*_ASAP7_75t_[A-Z]+$', '', cell_type)

    def source(self, bit):
        """The driver of a bit, looking through buffers."""
        while True:
            if isinstance(bit, str):
                return ('constant', bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return ('undriven', bit)
            if driver[0] == 'port':
                return driver
            cell = self.cells[driver[1]]
            if not self.combinational(cell['type']):
                return driver
            if not self.buffer(cell):
                return driver
            inputs = [pin for pin, direction in cell['port_directions'].items() if direction == 'input']
            bit = cell['connections'][inputs[0]][0]

    def leaf(self, driver):
        """Name of a cone leaf that both netlists share, or None for a gate."""
        if driver[0] == 'constant':
            return f'constant:{driver[1]}'
        if driver[0] == 'undriven':
            return f'undriven:{self.bit_name(driver[1])}'
        if driver[0] == 'port':
            return f'port:{driver[1]}[{driver[2]}]'
        cell = driver[1]
        if self.combinational(self.cells[cell]['type']):
            return None
        return f'cell:{REGISTER_SUFFIX.sub("", cell)}:{driver[2]}[{driver[3]}]'

    def bit_name(self, bit):
        names = sorted(name for name, info in self.netnames.items() if bit in info['bits'] and not info['hide_name'])
        return names[0] if names else str(bit)

    def signature(self, bit):
        """Structural hash of a bit's cone, with leaves by name and buffers skipped."""
        stack = [bit]
        while stack:
            current = stack[-1]
            driver = self.source(current)
            key = driver if driver[0] != 'cell' else (driver[1], driver[2], driver[3])
            if key in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(driver)
            if leaf is not None:
                self.signatures[key] = leaf
                stack.pop()
                continue
            cell = self.cells[driver[1]]
            inputs = sorted(pin for pin, direction in cell['port_directions'].items() if direction == 'input')
            pending = []
            parts = []
            for pin in inputs:
                input_driver = self.source(cell['connections'][pin][0])
                input_key = input_driver if input_driver[0] != 'cell' else (input_driver[1], input_driver[2], input_driver[3])
                if input_key in self.signatures:
                    parts.append(f'{pin}={self.signatures[input_key]}')
                else:
                    pending.append(cell['connections'][pin][0])
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[cell['type']][driver[2]]
            text = f'{function}|' + ','.join(parts)
            self.signatures[key] = 'gate:' + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        driver = self.source(bit)
        return self.signatures[driver if driver[0] != 'cell' else (driver[1], driver[2], driver[3])]

    def endpoints(self):
        """Every bit that the comparison judges: cut-point inputs and output ports."""
        points = {}
        for key, cell in self.keys.items():
            info = self.cells[cell]
            for pin, direction in info['port_directions'].items():
                if direction == 'input':
                    for index, bit in enumerate(info['connections'][pin]):
                        points[f'cell:{key}:{pin}[{index}]'] = bit
        for port, info in self.ports.items():
            if info['direction'] == 'output':
                for index, bit in enumerate(info['bits']):
                    points[f'port:{port}[{index}]'] = bit
        return points

    def cone(self, bit, gates, leaves):
        """Gates and leaves of a bit's cone, buffers included."""
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if isinstance(current, str):
                leaves[current] = f'constant:{current}'
                continue
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                leaves[current] = f'undriven:{self.bit_name(current)}'
                continue
            if driver[0] == 'port' or not self.combinational(self.cells[driver[1]]['type']):
                leaves[current] = self.leaf(driver)
                continue
            gates.add(driver[1])
            cell = self.cells[driver[1]]
            for pin, direction in cell['port_directions'].items():
                if direction == 'input':
                    stack.append(cell['connections'][pin][0])


def instance_paths(modules, top):
    """Instance path of every module below the top (each module type is one instance here)."""
    paths = {top: ['']}
    queue = [top]
    while queue:
        name = queue.pop()
        for cell, info in modules[name]['cells'].items():
            if info['type'] in modules and not modules[info['type']].get('attributes', {}).get('blackbox'):
                for path in paths[name]:
                    paths.setdefault(info['type'], []).append(f'{path}{cell}/')
                queue.append(info['type'])
    return paths


def cone_verilog(module, name, endpoints, leaf_ports, endpoint_ports):
    """A combinational module of the given endpoints' cones, with leaves and endpoints as ports."""
    gates = set()
    leaves = {}
    for bit in endpoints.values():
        module.cone(bit, gates, leaves)
    net = {}

    def wire(bit):
        if isinstance(bit, str):
            return {'0': "1'b0", '1': "1'b1"}.get(bit, "1'bx")
        return net.setdefault(bit, f'n{bit}')

    lines = []
    for gate in sorted(gates):
        cell = module.cells[gate]
        pins = ', '.join(f'.{pin}({wire(bits[0])})' for pin, bits in sorted(cell['connections'].items()))
        lines.append(f'  {cell["type"]} g{len(lines)} ({pins});')
    for bit, leaf in leaves.items():
        if not isinstance(bit, str):
            lines.append(f'  assign {wire(bit)} = {leaf_ports[leaf]};')
    for endpoint, bit in endpoints.items():
        lines.append(f'  assign {endpoint_ports[endpoint]} = {wire(bit)};')
    ports = [*leaf_ports.values(), *(endpoint_ports[endpoint] for endpoint in endpoints)]
    declarations = [f'  input {port};' for port in leaf_ports.values()]
    declarations += [f'  output {endpoint_ports[endpoint]};' for endpoint in endpoints]
    declarations += [f'  wire {name};' for name in sorted(set(net.values()))]
    return f'module {name} ({", ".join(ports)});\n' + '\n'.join(declarations + lines) + '\nendmodule\n'


def prove(base, revised, candidates, sources, work):
    """Endpoints among the candidates whose functions Yosys cannot prove equal."""
    leaves = {}
    for module in (base, revised):
        for bit in candidates.values():
            gates = set()
            found = {}
            module.cone(bit[0] if module is base else bit[1], gates, found)
            for leaf in found.values():
                leaves.setdefault(leaf, f'leaf{len(leaves)}')
    endpoint_ports = {endpoint: f'endpoint{index}' for index, endpoint in enumerate(candidates)}
    stem = re.sub(r'\W+', '_', base.name)
    used = set()
    for module, name, side in ((base, 'gold', 0), (revised, 'gate', 1)):
        text = cone_verilog(module, name, {endpoint: bits[side] for endpoint, bits in candidates.items()},
                            leaves, endpoint_ports)
        (work / f'{stem}_{name}.v').write_text(text)
        used |= {sources[gate_type] for gate_type in re.findall(r'^  (\S+) g\d+ ', text, re.M)}
    reads = ''.join(f'read_liberty {path}; ' for path in sorted(used))
    log = work / f'{stem}_equiv.log'
    run_yosys(f'{reads}read_verilog {work}/{stem}_gold.v {work}/{stem}_gate.v; '
              'flatten; rename -hide w:*; equiv_make gold gate equiv; hierarchy -top equiv; '
              'equiv_simple; equiv_status', log)
    names = {port: endpoint for endpoint, port in endpoint_ports.items()}
    unproven = set()
    matched = 0
    for line in log.read_text().splitlines():
        found = re.search(r'Unproven \$equiv \S+: \\(endpoint\d+)_gold', line)
        if found:
            unproven.add(names[found.group(1)])
        found = re.search(r'Found (\d+) \$equiv cells in equiv', line)
        if found:
            matched = int(found.group(1))
    if matched != len(candidates):
        fail(f'{base.name}: Yosys compared {matched} of {len(candidates)} endpoints, see {log}')
    return unproven


def compare(base, revised, sources, work):
    """Changed endpoints of one module, by structure first and then by function."""
    changed = {}
    base_points = base.endpoints()
    revised_points = revised.endpoints()
    for endpoint in base_points.keys() - revised_points.keys():
        changed[endpoint] = 'only in the base netlist'
    for endpoint in revised_points.keys() - base_points.keys():
        changed[endpoint] = 'only in the revised netlist'
    for key in base.keys.keys() & revised.keys.keys():
        if base.kind(base.keys[key]) != revised.kind(revised.keys[key]):
            changed[f'cell:{key}:type'] = f'{base.cells[base.keys[key]]["type"]} became {revised.cells[revised.keys[key]]["type"]}'
    candidates = {}
    for endpoint in base_points.keys() & revised_points.keys():
        if base.signature(base_points[endpoint]) != revised.signature(revised_points[endpoint]):
            candidates[endpoint] = (base_points[endpoint], revised_points[endpoint])
    if candidates:
        for endpoint in prove(base, revised, candidates, sources, work):
            changed[endpoint] = 'next-state function differs'
    return changed, len(candidates)


def patch_lines(path, base, revised, register, modules, paths):
    """Tcl that copies the revised D cone of one register into the routed database."""
    cell = revised.keys[register]
    info = revised.cells[cell]
    routed_register = path + base.keys[register]
    gate_names = {}
    net_names = {}
    lines = [f'# {path}{register}']

    def strip(name):
        return name.strip('_\\').replace('$', '_')

    def leaf_net(driver):
        if driver[0] == 'constant':
            fail(f'{path}{register}: the revised cone has a constant leaf; the patch needs a tie cell there')
        if driver[0] == 'undriven':
            fail(f'{path}{register}: the revised cone reads an undriven net {revised.bit_name(driver[1])}')
        if driver[0] == 'cell' and revised.cells[driver[1]]['type'] in revised.modules:
            bit = revised.cells[driver[1]]['connections'][driver[2]][driver[3]]
            return f'[eco_net {{{" ".join(flat_names(path, revised.name, bit, modules, paths))}}}]'
        if driver[0] == 'cell':
            key = REGISTER_SUFFIX.sub('', driver[1])
            if key not in base.keys:
                fail(f'{path}{register}: leaf {key} is not in the base netlist')
            pin = driver[2] if len(revised.cells[driver[1]]['connections'][driver[2]]) == 1 else f'{driver[2]}[{driver[3]}]'
            return f'[eco_pin_net {{{path}{base.keys[key]}}} {pin}]'
        names = flat_names(path, revised.name, revised.ports[driver[1]]['bits'][driver[2]], modules, paths)
        return f'[eco_net {{{" ".join(names)}}}]'

    def net_of(bit):
        driver = revised.source(bit)
        if driver[0] == 'cell' and revised.combinational(revised.cells[driver[1]]['type']):
            gate = driver[1]
            if gate not in gate_names:
                gate_names[gate] = f'{path}eco_{strip(gate)}'
                output = revised.cells[gate]['connections'][driver[2]][0]
                net_names[gate] = f'{path}eco_{strip(revised.bit_name(output))}'
                body = [f'eco_add_gate {{{gate_names[gate]}}} {revised.cells[gate]["type"]}',
                        f'eco_add_net {{{net_names[gate]}}}',
                        f'eco_connect {{{gate_names[gate]}}} {driver[2]} [eco_net {{{net_names[gate]}}}]']
                for pin, direction in sorted(revised.cells[gate]['port_directions'].items()):
                    if direction == 'input':
                        body.append(f'eco_connect {{{gate_names[gate]}}} {pin} '
                                    f'{net_of(revised.cells[gate]["connections"][pin][0])}')
                lines.extend(body)
            return f'[eco_net {{{net_names[gate]}}}]'
        return leaf_net(driver)

    d_net = net_of(info['connections']['D'][0])
    lines.append(f'eco_move_pin {{{routed_register}}} D {d_net}')
    return lines, len(gate_names)


def flat_names(path, module_name, bit, modules, paths):
    """Names that a module's net can carry in the flat database, from the top down."""
    module_at = {found: name for name, found_paths in paths.items() for found in found_paths}
    names = []
    while True:
        module = modules[module_name]
        for name, info in sorted(module['netnames'].items()):
            if bit in info['bits'] and not info['hide_name']:
                index = info['bits'].index(bit) + info.get('offset', 0)
                names.insert(0, path + (name if len(info['bits']) == 1 else f'{name}[{index}]'))
        port = next(((name, info['bits'].index(bit)) for name, info in module['ports'].items()
                     if bit in info['bits']), None)
        if port is None or not path:
            return names
        parent_path, _, instance = path[:-1].rpartition('/')
        parent_path = parent_path + '/' if parent_path else ''
        module_name = module_at[parent_path]
        bit = modules[module_name]['cells'][instance]['connections'][port[0]][port[1]]
        path = parent_path
        if isinstance(bit, str):
            return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='synthesised netlist of the routed design')
    parser.add_argument('--revised', required=True, help='synthesised netlist of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--expect', nargs='+', required=True, help='registers that must change, and no others')
    parser.add_argument('--work', required=True)
    parser.add_argument('--patch', help='Tcl patch for the routed database')
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    functions, sources = read_functions(arguments.liberty)
    base_modules = read_netlist(arguments.base, arguments.top, arguments.liberty, work, 'base')
    revised_modules = read_netlist(arguments.revised, arguments.top, arguments.liberty, work, 'revised')
    base_paths = instance_paths(base_modules, arguments.top)
    revised_paths = instance_paths(revised_modules, arguments.top)
    if base_paths != revised_paths:
        fail('the two netlists have different module hierarchies')

    user = {name for name, body in revised_modules.items() if not body.get('attributes', {}).get('blackbox')}
    changes = []
    for name in sorted(base_paths):
        base = Module(name, base_modules[name], functions, user)
        revised = Module(name, revised_modules[name], functions, user)
        changed, candidates = compare(base, revised, sources, work)
        print(f'{name}: {len(base.endpoints())} endpoints, {candidates} differ in structure, '
              f'{len(changed)} in function')
        for path in base_paths[name]:
            for endpoint, reason in sorted(changed.items()):
                changes.append((path, endpoint, reason, base, revised))

    registers = {}
    others = []
    for path, endpoint, reason, base, revised in changes:
        kind, key, pin = endpoint.split(':', 2)
        if kind == 'cell' and pin == 'D[0]' and key in base.keys and key in revised.keys \
                and base.cells[base.keys[key]]['type'] not in user:
            registers[path + key] = (path, key, base, revised)
        else:
            others.append(f'{path}{key} {pin}: {reason}')
    for name in sorted(registers):
        print(f'changed register {name}')
    for line in others:
        print(f'changed {line}')

    expected = set(arguments.expect)
    if not registers and not others:
        fail('no register changes between the two netlists')
    if others:
        fail(f'{len(others)} endpoints other than register D inputs change')
    if set(registers) != expected:
        extra = sorted(set(registers) - expected)
        missing = sorted(expected - set(registers))
        fail(f'changed registers differ from the expected ones (extra: {", ".join(extra) or "none"}; '
             f'unchanged: {", ".join(missing) or "none"})')

    if arguments.patch:
        lines = [f'# Layout patch of {len(registers)} registers from {arguments.revised}', '']
        total = 0
        for name in sorted(registers):
            path, key, base, revised = registers[name]
            block, gates = patch_lines(path, base, revised, key, revised_modules, revised_paths)
            lines.extend(block + [''])
            total += gates
        lines.append('eco_sweep')
        Path(arguments.patch).write_text('\n'.join(lines) + '\n')
        print(f'patch {arguments.patch}: {total} gates for {len(registers)} registers')
    print(f'PASS netlist_diff: {len(registers)} registers change, all of them expected')


if __name__ == '__main__':
    main()
