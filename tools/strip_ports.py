#!/usr/bin/env python3
import re
import sys


def strip(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit("strip_ports: no port %s in the module header" % port)
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: "wire%s %s;" % (match.group(1) or "", port), body, count=1)
        if not count:
            sys.exit("strip_ports: no output declaration of %s" % port)
    header = re.sub(r",\s*$", "", header)
    return header + body


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
