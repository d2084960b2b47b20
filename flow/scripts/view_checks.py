#!/usr/bin/env python3
"""Write the tile's measured input checks into its timing model.

write_timing_model gives each tile input one scalar setup and hold
arc, measured without the timing derates and at an ideal edge.
write_views.tcl measures every data input's checks again with the
derates (setup at the slowest edge that the top may give the pin,
hold at an ideal edge) into tvm_tile_checks_<corner>.tsv. This
script copies the model with those values in its setup_rising and
hold_rising arcs and gives each measured input the slew limit as its
max_transition, so that the top's repair keeps its edges within it.

Every check arc of the model must have a measured value and every
measured value an arc; a line that does not parse, a table that is
not scalar or a missing value stops the script with an error.

usage: view_checks.py MODEL.lib CHECKS.tsv MAX_TRANSITION_PS OUT.lib
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("(?P<name>[^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(?P<type>\w+)\s*;\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"(?P<pin>[^"]+)"\s*;\s*$')
TABLE = re.compile(r'^\s*(?P<edge>rise|fall)_constraint\((?P<template>[^)]*)\)\s*\{\s*$')
VALUES = re.compile(r'^(?P<indent>\s*)values\("(?P<value>[^"]*)"\);\s*$')
DIRECTION = re.compile(r'^(?P<indent>\s*)direction\s*:\s*input\s*;\s*$')
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}


def fail(message):
    sys.exit(f'view_checks: {message}')


def read_checks(path):
    """Measured checks by port: {port: {'setup_rise': ps or None, ...}}."""
    columns = ['setup_rise', 'setup_fall', 'hold_rise', 'hold_fall']
    checks = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if header is None:
                if fields != ['port'] + columns:
                    fail(f'{path}:{number}: header is not port and {columns}')
                header = fields
                continue
            if len(fields) != 5:
                fail(f'{path}:{number}: {len(fields)} fields, not 5')
            port, values = fields[0], {}
            for column, text in zip(columns, fields[1:]):
                if text == '-':
                    values[column] = None
                else:
                    try:
                        values[column] = float(text)
                    except ValueError:
                        fail(f'{path}:{number}: {column} is "{text}"')
            if port in checks:
                fail(f'{path}:{number}: port {port} twice')
            checks[port] = values
    if header is None:
        fail(f'{path}: no header')
    if not checks:
        fail(f'{path}: no ports')
    return checks


def rewrite(model, checks, max_transition):
    """The model's lines with the measured checks and slew limits."""
    out = []
    pin = None          # pin group being read
    pin_depth = 0
    depth = 0
    timing = None       # lines of the timing group being read
    timing_depth = 0
    used = set()
    arcs = 0
    limited = 0
    for number, line in enumerate(model, 1):
        opens = line.count('{')
        closes = line.count('}')
        if timing is not None:
            timing.append((number, line))
            depth += opens - closes
            if depth < timing_depth:
                out.extend(patch_timing(timing, pin, checks, used))
                arcs += 1
                timing = None
            continue
        match = PIN.match(line)
        if match and pin is None:
            pin = match.group('name')
            pin_depth = depth + 1
            depth += opens - closes
            out.append(line)
            continue
        if pin is not None and TIMING.match(line):
            timing = [(number, line)]
            depth += opens - closes
            timing_depth = depth
            continue
        if pin is not None:
            match = DIRECTION.match(line)
            if match and pin in checks:
                out.append(line)
                out.append(f'{match.group("indent")}max_transition : {max_transition:.1f};\n')
                limited += 1
                depth += opens - closes
                continue
        depth += opens - closes
        if pin is not None and depth < pin_depth:
            pin = None
        out.append(line)
    if timing is not None or pin is not None or depth != 0:
        fail('the model ends inside a group')
    measured = {port for port, values in checks.items()
                if any(value is not None for value in values.values())}
    missing = sorted(measured - {port for port, _ in used})
    if missing:
        fail(f'{len(missing)} measured inputs have no check arc in the model, first {missing[0]}')
    if limited != len(checks):
        fail(f'{limited} input pins of the model for {len(checks)} measured ports')
    return out, len(used), limited


def patch_timing(lines, pin, checks, used):
    """One timing group, its scalar check values replaced if it is a check."""
    kind = None
    related = None
    for _, line in lines:
        match = TYPE.match(line)
        if match:
            kind = match.group('type')
        match = RELATED.match(line)
        if match:
            related = match.group('pin')
    if kind not in CHECKS:
        if kind is not None and ('setup' in kind or 'hold' in kind
                                 or 'recovery' in kind or 'removal' in kind):
            fail(f'pin {pin}: check type {kind} is not handled')
        return [line for _, line in lines]
    if related != 'clk':
        fail(f'pin {pin}: {kind} arc related to {related}, not clk')
    if pin not in checks:
        fail(f'pin {pin}: {kind} arc but no measured checks')
    check = CHECKS[kind]
    out = []
    edge = None
    seen = set()
    for number, line in lines:
        match = TABLE.match(line)
        if match:
            if match.group('template') != 'scalar':
                fail(f'line {number}: pin {pin} {kind} table is {match.group("template")}, not scalar')
            edge = match.group('edge')
            out.append(line)
            continue
        match = VALUES.match(line)
        if match and edge is not None:
            value = checks[pin][f'{check}_{edge}']
            if value is None:
                fail(f'line {number}: pin {pin} {kind} {edge} has no measured value')
            try:
                float(match.group('value'))
            except ValueError:
                fail(f'line {number}: pin {pin} {kind} value "{match.group("value")}"')
            out.append(f'{match.group("indent")}values("{value:.5f}");\n')
            seen.add(edge)
            edge = None
            continue
        out.append(line)
    if seen != {'rise', 'fall'}:
        fail(f'pin {pin}: {kind} has edges {sorted(seen)}, not rise and fall')
    used.add((pin, check))
    return out


def main(argv):
    if len(argv) != 5:
        fail('usage: view_checks.py MODEL.lib CHECKS.tsv MAX_TRANSITION_PS OUT.lib')
    model_path, checks_path, limit_text, out_path = argv[1:]
    try:
        max_transition = float(limit_text)
    except ValueError:
        fail(f'max transition "{limit_text}" is not a number')
    if max_transition <= 0:
        fail(f'max transition {max_transition} is not positive')
    checks = read_checks(checks_path)
    with open(model_path) as handle:
        model = handle.readlines()
    if not any('time_unit' in line and '1ps' in line for line in model[:40]):
        fail(f'{model_path}: time unit is not 1ps')
    out, arcs, limited = rewrite(model, checks, max_transition)
    with open(out_path, 'w') as handle:
        handle.writelines(out)
    print(f'view_checks: {arcs} check arcs measured, {limited} inputs limited to {max_transition:.1f} ps')


if __name__ == '__main__':
    main(sys.argv)
