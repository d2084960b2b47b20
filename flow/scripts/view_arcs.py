#!/usr/bin/env python3
"""Give a timing view the clock-to-output arcs of its corner's use.

write_timing_model writes one rising_edge arc for each output and clock,
from the late path, and the level above reads hold from that arc as
well. In the fast view, where hold binds and setup has hundreds of ps to
spare, the arcs must hold the early arrival, or hold above is read too
late (about 10 ps at FF on the tile's drain records).

output_arrivals.tcl measures every output's early (min) and late (max)
arrival from each clock without derates at the model's loads. A
combinational arc is left as written and counted. 'write' first holds
the model's arcs to the late arrivals, so that the two measure the same
thing, then copies the model, with the early arrivals in its cell_rise
and cell_fall tables for min and unchanged for max. 'check' holds a
view's arcs to the chosen path's arrivals.

A table that does not parse, an arc with no measurement or an index that
is not the measured loads stops the script with an error.

usage: view_arcs.py write MODEL.lib ARCS.tsv min|max OUT.lib
       view_arcs.py check VIEW.lib ARCS.tsv min|max
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("(?P<name>[^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(?P<type>\w+)\s*;\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"(?P<pin>[^"]+)"\s*;\s*$')
TABLE = re.compile(r'^\s*(?P<table>cell_rise|cell_fall|rise_transition|fall_transition)\((?P<template>[^)]*)\)\s*\{\s*$')
INDEX = re.compile(r'^\s*index_1\("(?P<value>[^"]*)"\);\s*$')
VALUES = re.compile(r'^(?P<indent>\s*)values\("(?P<value>[^"]*)"\);\s*$')
KNOWN = {'rising_edge', 'setup_rising', 'hold_rising', 'min_clock_tree_path', 'max_clock_tree_path',
         'combinational'}

# On the routed tile at FF the model and the late measurement agreed
# within 0.2 ps, except at the smallest load, where the model lay up
# to 1.9 ps below it. A larger gap means that the two do not time the
# same path. A view's arc may lie later than the chosen arrival by
# CHECK_PS at most.
AGREE_PS = 2.5
CHECK_PS = 0.5


def fail(message):
    sys.exit(f'view_arcs: {message}')


def numbers(text, where):
    try:
        return [float(field) for field in text.split(',')]
    except ValueError:
        fail(f'{where}: "{text}" is not a list of numbers')


def read_arcs(path):
    """Arrivals by (port, clock, edge, path): {load: ps}."""
    arcs = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if header is None:
                if fields != ['port', 'clock', 'edge', 'path', 'load_ff', 'arrival_ps']:
                    fail(f'{path}:{number}: header is not port, clock, edge, path, load_ff and arrival_ps')
                header = fields
                continue
            if len(fields) != 6 or fields[2] not in ('rise', 'fall') or fields[3] not in ('min', 'max'):
                fail(f'{path}:{number}: "{line}" does not parse')
            try:
                load, arrival = float(fields[4]), float(fields[5])
            except ValueError:
                fail(f'{path}:{number}: load or arrival is not a number')
            arcs.setdefault(tuple(fields[:4]), {})[load] = arrival
    if not arcs:
        fail(f'{path}: no arrivals')
    return arcs


def measured(arcs, pin, clock, edge, path, loads, where):
    table = arcs.get((pin, clock, edge, path))
    if table is None:
        fail(f'{where}: pin {pin} has no measured {path} {edge} arrival from {clock}')
    values = []
    for load in loads:
        match = [value for key, value in table.items() if abs(key - load) < 1e-3]
        if len(match) != 1:
            fail(f'{where}: pin {pin} {path} {edge} has no arrival at {load} fF')
        values.append(match[0])
    return values


def walk(lines, arcs, path, replace):
    """The lines, with each clock-to-output delay table compared and, if
    replace, rewritten. Returns the lines, the table count, the worst
    gap of the model's values over the measured ones and the count of
    combinational arcs."""
    out = []
    pin = kind = related = table = None
    loads = None
    arcs_seen = 0
    combinational = 0
    worst = -1e9
    for number, line in enumerate(lines, 1):
        where = f'line {number}'
        match = PIN.match(line)
        if match:
            pin = match.group('name')
        if TIMING.match(line):
            kind = related = table = None
        match = TYPE.match(line)
        if match:
            kind = match.group('type')
            if kind not in KNOWN:
                fail(f'{where}: pin {pin}: timing type {kind} is not handled')
            combinational += kind == 'combinational'
        match = RELATED.match(line)
        if match:
            related = match.group('pin')
        match = TABLE.match(line)
        if match:
            table = match.group('table')
            loads = None
        match = INDEX.match(line)
        if match and table is not None:
            loads = numbers(match.group('value'), where)
        match = VALUES.match(line)
        if match and table in ('cell_rise', 'cell_fall') and kind == 'rising_edge':
            if loads is None:
                fail(f'{where}: pin {pin} {table} has no load index')
            values = numbers(match.group('value'), where)
            if len(values) != len(loads):
                fail(f'{where}: pin {pin} {table} has {len(values)} values for {len(loads)} loads')
            edge = 'rise' if table == 'cell_rise' else 'fall'
            late = measured(arcs, pin, related, edge, 'max', loads, where)
            chosen = measured(arcs, pin, related, edge, path, loads, where)
            if replace:
                gap = max(abs(model - ps) for model, ps in zip(values, late))
                if gap > AGREE_PS:
                    fail(f'{where}: pin {pin} {table} is {gap:.2f} ps from the measured late arrival')
                if path == 'min':
                    line = f'{match.group("indent")}values("{",".join(f"{ps:.5f}" for ps in chosen)}");\n'
                    values = chosen
            worst = max(worst, max(model - ps for model, ps in zip(values, chosen)))
            arcs_seen += 1
            table = None
        out.append(line)
    if not arcs_seen:
        fail('no clock-to-output arcs in the view')
    return out, arcs_seen, worst, combinational


def main(argv):
    if len(argv) not in (5, 6) or argv[1] not in ('write', 'check') or argv[4] not in ('min', 'max') \
            or (argv[1] == 'write') != (len(argv) == 6):
        fail('usage: view_arcs.py write MODEL.lib ARCS.tsv min|max OUT.lib | check VIEW.lib ARCS.tsv min|max')
    command, lib_path, arcs_path, path = argv[1:5]
    arcs = read_arcs(arcs_path)
    with open(lib_path) as handle:
        lines = handle.readlines()
    if not any('time_unit' in line and '1ps' in line for line in lines[:40]):
        fail(f'{lib_path}: time unit is not 1ps')
    if command == 'write':
        lines = walk(lines, arcs, path, replace=True)[0]
        with open(argv[5], 'w') as handle:
            handle.writelines(lines)
        lib_path = argv[5]
    count, worst, combinational = walk(lines, arcs, path, replace=False)[1:]
    if worst > CHECK_PS:
        fail(f'{lib_path}: clock-to-output arcs up to {worst:.2f} ps later than the {path} arrival')
    print(f'view_arcs: {lib_path}: {count} clock-to-output tables at the {path} arrival '
          f'(worst {worst:+.2f} ps), {combinational} combinational arcs as written')


if __name__ == '__main__':
    main(sys.argv)
