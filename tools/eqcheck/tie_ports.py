#!/usr/bin/env python3
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    text = open(source).read()

    header = re.search(r'\bmodule\s+\\?' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit(f'tie_ports: no module {top} in {source}')
    end = text.find('endmodule', header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(',')]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f'tie_ports: {top} has no port {" ".join(missing)}')

    net = '|'.join(re.escape(port) for port in ports)
    uses = re.compile(r'(?<![\w\\$.])(' + net + r')(?![\w$])')
    pin = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
    tied = 0
    statements = re.split(r'(?<=;)', body)
    for index, statement in enumerate(statements):
        words = statement.split()
        if not words or words[0] in ('input', 'output', 'inout', 'wire', 'assign') or not uses.search(statement):
            continue

        def tie(match):
            if uses.search(match.group(2)) or not match.group(2).strip():
                return match.group(0)
            return f'.{match.group(1)}(1\'b0)'

        statements[index] = pin.sub(tie, statement)
        tied += 1
    if not tied:
        sys.exit(f'tie_ports: no cell of {top} drives {" ".join(ports)}')

    with open(target, 'w') as handle:
        handle.write(text[:header.end()] + ''.join(statements) + text[end:])
    print(f'tie_ports: {tied} cells at {" ".join(ports)} tied low')


if __name__ == '__main__':
    main()
