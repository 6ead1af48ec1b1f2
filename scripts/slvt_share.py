#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\((.*)\)", re.DOTALL)
CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)")


class Unreadable(Exception):
    pass


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`timescale[^\n]*", " ", text)
    module = re.fullmatch(r"\s*module\s+(\S+?)\s*(\(.*?\))?\s*;(.*)\bendmodule\s*", text, re.DOTALL)
    if not module:
        raise Unreadable("expected exactly one module, a flat netlist")
    # Escaped names end at white space and may hold semicolons.
    body, parts, current = module[3], [], []
    for token in re.findall(r"\\\S+\s|[^\\;]+|;|\\", body):
        if token == ";":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    if "".join(current).strip():
        raise Unreadable(f"statement without a semicolon: {''.join(current).strip()[:60]}")
    return module[1], [part for part in parts if part]


def count(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error)) from error
    top, parts = statements(text)
    flavors, macros = Counter(), Counter()
    for part in parts:
        first = part.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        instance = INSTANCE.fullmatch(part)
        if not instance:
            raise Unreadable(f"not a declaration or an instance: {part[:60]}")
        cell = instance[1]
        flavor = CELL.fullmatch(cell)
        # taps, fillers and decaps carry no logic
        if flavor and cell.startswith(PHYSICAL_ONLY):
            continue
        if flavor:
            flavors[FLAVORS[flavor[1]]] += 1
        else:
            macros[cell] += 1
    if not flavors:
        raise Unreadable("no ASAP7 standard cell found")
    return top, flavors, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a flat ASAP7 netlist",
                                     epilog="exit status 0 within the limit, 1 over it, 2 for a netlist that can't be read")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent of standard cells")
    arguments = parser.parse_args()
    try:
        top, flavors, macros = count(arguments.netlist)
    except Unreadable as error:
        print(f"slvt_share: {arguments.netlist}: {error}", file=sys.stderr)
        print("SLVT SHARE ERROR")
        return 2

    total = sum(flavors.values())
    print(f"{top}: {total} standard cells")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {name:5} {flavors[name]:8} {100.0 * flavors[name] / total:6.2f}%")
    for name, number in sorted(macros.items()):
        print(f"  macro {name} x {number}")
    share = 100.0 * flavors["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"SLVT SHARE {verdict} {share:.2f}% (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
