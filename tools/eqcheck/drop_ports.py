#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top module turned into plain wires.

drop_ports.py TOP NETLIST_IN NETLIST_OUT PORT...
"""
import re
import sys


def main():
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.compile(r'(module\s+' + re.escape(top) + r'\s*\()(.*?)(\)\s*;)', re.S)
    found = header.search(text)
    if not found:
        sys.exit(f'drop_ports: no module {top} in {source}')
    names = [name.strip() for name in found.group(2).split(',')]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f'drop_ports: {top} has no port {" ".join(missing)}')
    kept = ', '.join(name for name in names if name not in ports)

    end = text.index('endmodule', found.end())
    body = text[found.end():end]
    for port in ports:
        body, count = re.subn(r'\boutput(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', r'wire\1', body)
        if count != 1:
            sys.exit(f'drop_ports: no single output declaration of {port}')

    with open(target, 'w') as out:
        out.write(text[:found.start()] + found.group(1) + kept + found.group(3) + body + text[end:])


if __name__ == '__main__':
    main()
