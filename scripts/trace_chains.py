#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py : scan chains of a netlist, traced pin by pin
# ===========================================================================

import argparse
import re
import sys


class TraceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

GROUP_RE = re.compile(r'^\s*(cell|pin|bus|test_cell|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.scan_in = None
        self.scan_out = None
        self.clock = None
        self.gate_clock = None
        self.gate_out = None
        self.sequential = False

    def follower(self, pin):
        """Output pin and inversion of a buffer or inverter driven by pin."""
        outputs = [name for name, way in self.direction.items() if way == 'output']
        inputs = [name for name, way in self.direction.items() if way == 'input']
        if self.sequential or len(outputs) != 1 or inputs != [pin]:
            return None
        function = self.function.get(outputs[0], '').replace(' ', '')
        if function in (pin, f'({pin})'):
            return outputs[0], 0
        if function in (f'!{pin}', f"{pin}'", f'!({pin})'):
            return outputs[0], 1
        return None


def read_liberty(path, cells):
    stack = []
    cell = None
    with open(path) as text:
        for line in text:
            group = GROUP_RE.match(line)
            if group:
                kind, name = group.groups()
                if kind == 'cell':
                    cell = Cell(name)
                    cells[name] = cell
                stack.append((kind, name))
            elif cell is not None:
                attribute = ATTRIBUTE_RE.match(line)
                if attribute:
                    record(cell, stack, *attribute.groups())
            opened = line.count('{') - (1 if group else 0)
            closed = line.count('}')
            stack.extend([('', '')] * opened)
            for _ in range(closed):
                if stack:
                    stack.pop()
            if not stack:
                cell = None


def record(cell, stack, key, value):
    kinds = [kind for kind, _ in stack]
    pins = [name for kind, name in stack if kind in ('pin', 'bus')]
    in_test = 'test_cell' in kinds
    if kinds and kinds[-1] in ('pin', 'bus') and pins:
        pin = pins[-1]
        if kinds.count('pin') + kinds.count('bus') > 1:
            return
        if key == 'direction' and not in_test:
            cell.direction[pin] = value.strip()
        elif key == 'function' and not in_test:
            cell.function[pin] = value.strip()
        elif key == 'state_function' and not in_test:
            cell.function[pin] = value.strip()
            cell.sequential = True
        elif key == 'signal_type' and in_test:
            if value == 'test_scan_in':
                cell.scan_in = pin
            elif value == 'test_scan_out':
                cell.scan_out = pin
        elif key == 'clock_gate_clock_pin' and value == 'true':
            cell.gate_clock = pin
        elif key == 'clock_gate_out_pin' and value == 'true':
            cell.gate_out = pin
    elif kinds and kinds[-1] in ('ff', 'latch') and not in_test:
        cell.sequential = True
        if key == 'clocked_on':
            cell.clock = value.strip()


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}
INSTANCE_RE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
PORT_RE = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', re.M)
ASSIGN_RE = re.compile(r'^\s*assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*;', re.M)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return text.replace(' ', '')


def split_nets(text):
    text = text.strip()
    if text.startswith('{'):
        return [net_name(part) for part in text[1:-1].split(',')]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = set()
        self.outputs = set()
        for way, high, low, names in PORT_RE.findall(self.text):
            for name in names.split(','):
                name = net_name(name)
                bits = [name] if high == '' else [f'{name}[{k}]' for k in range(int(low), int(high) + 1)]
                (self.inputs if way == 'input' else self.outputs).update(bits)

        self.master = {}
        self.pins = {}
        self.span = {}
        self.loads = {}
        self.driver = {}
        missing = set()
        for match in INSTANCE_RE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = net_name(name)
            cell = cells.get(master)
            if cell is None:
                missing.add(master)
                continue
            self.master[name] = cell
            self.span[name] = match.span(3)
            connections = {}
            for pin, value in PIN_RE.findall(body):
                nets = split_nets(value) if value else []
                connections[pin] = nets
                way = cell.direction.get(pin)
                for net in nets:
                    if way == 'output':
                        self.driver[net] = (name, pin)
                    elif way == 'input':
                        self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = connections
        if missing:
            raise TraceError('cells missing from the Liberty files: ' + ' '.join(sorted(missing)))

        # A plain assignment acts as a buffer
        self.alias = {}
        for left, right in ASSIGN_RE.findall(self.text):
            self.alias.setdefault(net_name(right), []).append(net_name(left))

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1 or nets[0] == '':
            return None
        return nets[0]


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def reach(netlist, start, parity):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    ends = []
    stack = [(start, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith('scan_out['):
            ends.append(('port', net, parity))
        for alias in netlist.alias.get(net, []):
            stack.append((alias, parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.master[instance]
            if pin == cell.scan_in:
                ends.append(('flop', instance, parity))
                continue
            follower = cell.follower(pin)
            if follower:
                output = netlist.net(instance, follower[0])
                if output:
                    stack.append((output, parity ^ follower[1]))
    return ends


def clock_port(netlist, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        if net in netlist.inputs:
            memo[net] = net
            break
        if net not in netlist.driver:
            raise TraceError(f'clock net {net} has no driver')
        instance, pin = netlist.driver[net]
        cell = netlist.master[instance]
        if pin == cell.gate_out:
            net = netlist.net(instance, cell.gate_clock)
        else:
            inputs = [name for name, way in cell.direction.items() if way == 'input']
            if len(inputs) != 1 or not cell.follower(inputs[0]):
                raise TraceError(f'clock net {path[0]} passes through {cell.name} {instance}')
            net = netlist.net(instance, inputs[0])
        if net is None:
            raise TraceError(f'clock net {path[0]} stops at {instance}')
        if len(path) > 1000:
            raise TraceError(f'clock net {path[0]} does not reach a port')
    for step in path:
        memo[step] = memo[net]
    return memo[net]


def trace(netlist, count):
    chains = []
    owner = {}
    memo = {}
    for i in range(count):
        port = f'scan_in[{i}]'
        if port not in netlist.inputs:
            raise TraceError(f'the netlist has no port {port}')
        net, parity, flops = port, 0, []
        while True:
            ends = reach(netlist, net, parity)
            if len(ends) != 1:
                where = flops[-1] if flops else port
                found = ', '.join(f'{kind} {name}' for kind, name, _ in ends) or 'nothing'
                raise TraceError(f'chain {i} forks or stops after {where}: it reaches {found}')
            kind, name, parity = ends[0]
            if kind == 'port':
                if name != f'scan_out[{i}]':
                    raise TraceError(f'chain {i} ends at {name}')
                break
            if name in owner:
                raise TraceError(f'chain {i} reaches {name}, already on chain {owner[name]}')
            owner[name] = i
            flops.append(name)
            cell = netlist.master[name]
            net = netlist.net(name, cell.scan_out)
            if net is None:
                raise TraceError(f'chain {i} stops at {name}, whose {cell.scan_out} is open')

        if not flops:
            raise TraceError(f'chain {i} holds no flop')
        clocks = set()
        for flop in flops:
            cell = netlist.master[flop]
            clock_net = netlist.net(flop, cell.clock)
            if clock_net is None:
                raise TraceError(f'{flop} has no clock')
            clocks.add(clock_port(netlist, clock_net, memo))
        if len(clocks) != 1:
            raise TraceError(f'chain {i} mixes the clocks {" ".join(sorted(clocks))}')
        chains.append({'flops': flops, 'clock': clocks.pop(), 'invert': parity})
    return chains, owner


def unchained(netlist, owner):
    scan = [name for name, cell in netlist.master.items() if cell.scan_in and name not in owner]
    plain = [name for name, cell in netlist.master.items()
             if cell.sequential and cell.clock and not cell.scan_in]
    return scan, plain


# ---------------------------------------------------------------------------
# Flow report
# ---------------------------------------------------------------------------

REPORT_RE = re.compile(r'^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+last\s+(\S+)\s*$')


def compare_report(path, chains):
    problems = []
    listed = {}
    with open(path) as text:
        for line in text:
            if not line.strip():
                continue
            match = REPORT_RE.match(line)
            if not match:
                raise TraceError(f'{path}: unparsed line: {line.rstrip()}')
            chain, clock, length, last = match.groups()
            listed[int(chain)] = (clock, int(length), last.replace('\\', ''))
    for i, chain in enumerate(chains):
        if i not in listed:
            problems.append(f'chain {i} is not in {path}')
            continue
        clock, length, last = listed[i]
        if (clock, length, last) != (chain['clock'], len(chain['flops']), chain['flops'][-1]):
            problems.append(f'chain {i}: netlist {chain["clock"]} {len(chain["flops"])} flops last '
                            f'{chain["flops"][-1]}, report {clock} {length} flops last {last}')
    if len(listed) != len(chains):
        problems.append(f'{path} lists {len(listed)} chains, the netlist has {len(chains)}')
    return problems


# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------

def write_broken(netlist, chains, chain, path):
    """Copy of the netlist in which one flop in the middle of a chain is bypassed."""
    flops = chains[chain]['flops']
    if len(flops) < 3:
        raise TraceError(f'chain {chain} is too short to break')
    middle = len(flops) // 2
    skipped, target = flops[middle - 1], flops[middle]
    pin = netlist.master[target].scan_in
    start, end = netlist.span[target]
    body = netlist.text[start:end]
    source_start, source_end = netlist.span[skipped]
    source = re.search(r'\.' + pin + r'\s*\(([^)]*)\)', netlist.text[source_start:source_end]).group(1)
    broken, changes = re.subn(r'(\.' + pin + r'\s*\()[^)]*(\))', lambda m: m.group(1) + source + m.group(2), body)
    if changes != 1:
        raise TraceError(f'{target} has {changes} {pin} connections')
    with open(path, 'w') as handle:
        handle.write(netlist.text[:start] + broken + netlist.text[end:])
    print(f'chain {chain}: {target} now takes its scan input from that of {skipped}, which is bypassed')


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--report', help="the flow's chain report, compared with the netlist")
    parser.add_argument('--plusargs', help='file of chain plusargs for the scan testbench')
    parser.add_argument('--break-chain', type=int, help='write a copy with this chain broken')
    parser.add_argument('--broken', help='path of the broken copy')
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        if not any(cell.scan_in for cell in cells.values()):
            raise TraceError('no scan cell in the Liberty files')
        netlist = Netlist(args.netlist, cells)
        chains, owner = trace(netlist, args.chains)
    except (TraceError, OSError) as error:
        print(f'SCAN TRACE FAIL {error}')
        return 1

    problems = []
    scan, plain = unchained(netlist, owner)
    for name in scan[:10]:
        problems.append(f'scan flop {name} is on no chain')
    for name in plain[:10]:
        problems.append(f'flop {name} is not a scan flop')
    if len(scan) + len(plain) > 20:
        problems.append(f'{len(scan)} scan flops are on no chain and {len(plain)} flops are not scan flops')
    if args.report:
        try:
            problems += compare_report(args.report, chains)
        except (TraceError, OSError) as error:
            problems.append(str(error))

    print(f'{"chain":>5}  {"clock":<5}  {"flops":>6}  {"inverted":<8}  last flop')
    for i, chain in enumerate(chains):
        print(f'{i:>5}  {chain["clock"]:<5}  {len(chain["flops"]):>6}  {"yes" if chain["invert"] else "no":<8}  '
              f'{chain["flops"][-1]}')
    print(f'{sum(len(chain["flops"]) for chain in chains)} flops on {len(chains)} chains')

    if args.plusargs:
        clocks = {'clk': 0, 'hclk': 1}
        with open(args.plusargs, 'w') as handle:
            for i, chain in enumerate(chains):
                if chain['clock'] not in clocks:
                    problems.append(f'chain {i} is clocked from {chain["clock"]}')
                    continue
                handle.write(f'+length_{i}={len(chain["flops"])}\n')
                handle.write(f'+clock_{i}={clocks[chain["clock"]]}\n')
                handle.write(f'+invert_{i}={chain["invert"]}\n')

    if args.break_chain is not None:
        try:
            write_broken(netlist, chains, args.break_chain, args.broken)
        except (TraceError, OSError, AttributeError) as error:
            problems.append(f'no broken copy: {error}')

    for problem in problems:
        print(f'SCAN TRACE FAIL {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
