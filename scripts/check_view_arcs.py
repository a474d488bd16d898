#!/usr/bin/env python3
"""Check that named input pins of Liberty timing views carry setup and hold checks."""
import argparse
import re
import sys


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith(('/*', '//', '\\')):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """Groups as (kind, arguments, attributes, children), from the whole file."""
    stream = list(tokens(text))
    index = 0

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while True:
            if index >= len(stream):
                raise LibertyError("file ends inside a group")
            token = stream[index]
            if token == '}':
                index += 1
                return attributes, children
            name = token
            index += 1
            if index >= len(stream):
                raise LibertyError(f"file ends after {name}")
            if stream[index] == ':':
                index += 1
                value = []
                while index < len(stream) and stream[index] not in (';', '}'):
                    value.append(unquote(stream[index]))
                    index += 1
                if index < len(stream) and stream[index] == ';':
                    index += 1
                attributes.setdefault(name, ' '.join(value))
            elif stream[index] == '(':
                index += 1
                arguments = []
                while index < len(stream) and stream[index] != ')':
                    if stream[index] != ',':
                        arguments.append(unquote(stream[index]))
                    index += 1
                if index >= len(stream):
                    raise LibertyError(f"unclosed argument list of {name}")
                index += 1
                if index < len(stream) and stream[index] == '{':
                    index += 1
                    group_attributes, group_children = group_body()
                    children.append((name, arguments, group_attributes, group_children))
                elif index < len(stream) and stream[index] == ';':
                    index += 1
                else:
                    raise LibertyError(f"expected {{ or ; after {name}(...)")
            else:
                raise LibertyError(f"unexpected token {stream[index]!r} after {name}")

    if len(stream) < 4 or stream[0] != 'library':
        raise LibertyError("no library group")
    index = 0
    top = []
    while index < len(stream):
        name = stream[index]
        index += 1
        if index >= len(stream) or stream[index] != '(':
            raise LibertyError(f"unexpected token {name!r} at the top level")
        index += 1
        arguments = []
        while index < len(stream) and stream[index] != ')':
            arguments.append(unquote(stream[index]))
            index += 1
        index += 2
        if index > len(stream) or stream[index - 1] != '{':
            raise LibertyError(f"expected {{ after {name}(...)")
        attributes, children = group_body()
        top.append((name, arguments, attributes, children))
    return top


def check_types(group):
    return [child[2].get('timing_type', '') for child in group[3] if child[0] == 'timing']


def pin_checks(cell):
    """Timing types of every pin of a cell, with a bus's own timing counted for each bit."""
    checks = {}
    for child in cell[3]:
        if child[0] == 'pin':
            for name in child[1]:
                checks.setdefault(name, []).extend(check_types(child))
        elif child[0] == 'bus':
            bus_types = check_types(child)
            bits = [grandchild for grandchild in child[3] if grandchild[0] == 'pin']
            if not bits:
                raise LibertyError(f"bus {child[1][0]} lists no pins")
            for bit in bits:
                for name in bit[1]:
                    checks.setdefault(name, []).extend(bus_types + check_types(bit))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cell', required=True, help="cell of the view")
    parser.add_argument('--pin', action='append', required=True, dest='pins',
                        help="a pin that needs setup and hold checks (repeated)")
    parser.add_argument('views', nargs='+', help="Liberty files")
    options = parser.parse_args()

    failed = False
    for view in options.views:
        try:
            with open(view) as file:
                libraries = parse(file.read())
        except (OSError, LibertyError) as error:
            print(f"ERROR {view}: {error}")
            return 2
        cells = [cell for library in libraries for cell in library[3]
                 if cell[0] == 'cell' and cell[1] == [options.cell]]
        if len(cells) != 1:
            print(f"ERROR {view}: {len(cells)} cells named {options.cell}")
            return 2
        checks = pin_checks(cells[0])
        for pin in options.pins:
            if pin not in checks:
                print(f"FAIL {view}: no pin {pin}")
                failed = True
                continue
            setup = sum(kind.startswith('setup_') for kind in checks[pin])
            hold = sum(kind.startswith('hold_') for kind in checks[pin])
            verdict = 'ok' if setup and hold else 'FAIL'
            failed |= verdict == 'FAIL'
            print(f"{verdict} {view}: {pin} has {setup} setup and {hold} hold checks")
    print("VIEW ARCS FAIL" if failed else "VIEW ARCS PASS")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
