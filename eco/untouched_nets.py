#!/usr/bin/env python3
# Untouched nets of a respin DEF must carry the base DEF's routing verbatim
# Run: python3 eco/untouched_nets.py BASE.def RESPIN.def [--alter COPY.def]
# A net is untouched when both files hold it with the same pins. Its text
# after the pin list must then be equal byte for byte, and so must the base's
# via definitions and the wiring of its special nets. --alter writes a copy
# of RESPIN with the first point of one untouched net moved by a unit, for
# the selftest.
import argparse
import re
import sys

NET = re.compile(r"\n    - (\S+)(.*?);(?=\n)", re.S)
PIN = re.compile(r"\( (\S+) (\S+) \)")


def section(text, name):
    start = text.find("\n%s " % name)
    if start < 0:
        return None, -1, -1
    end = text.index("\nEND %s" % name, start)
    return text[start:end + 1], start, end + 1


def nets(text, name="NETS"):
    body, offset, _ = section(text, name)
    if body is None:
        sys.exit("untouched nets: FAIL no %s section" % name)
    found = {}
    for match in NET.finditer(body):
        rest = match.group(2)
        split = rest.find("+")
        head = rest if split < 0 else rest[:split]
        tail = "" if split < 0 else rest[split:]
        pins = frozenset(PIN.findall(head))
        found[match.group(1)] = (pins, tail, offset + match.start(2) + split)
    return found


def via_definitions(text):
    body, _, _ = section(text, "VIAS")
    if body is None:
        return {}
    definitions = {}
    for chunk in body.split("\n - ")[1:]:
        name = chunk.split()[0]
        definitions[name] = chunk.split(";")[0]
    return definitions


def alter(respin_text, respin_nets, base_nets, out):
    for name in sorted(respin_nets):
        pins, tail, position = respin_nets[name]
        if name not in base_nets or base_nets[name][0] != pins:
            continue
        match = re.search(r"\( (\d+) ", tail)
        if "ROUTED" not in tail or match is None:
            continue
        start = position + match.start(1)
        end = position + match.end(1)
        changed = respin_text[:start] + str(int(match.group(1)) + 1) + respin_text[end:]
        with open(out, "w") as handle:
            handle.write(changed)
        print("untouched nets: %s written with the first point of %s moved by one unit" % (out, name))
        return
    sys.exit("untouched nets: no routed untouched net to alter")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--alter")
    args = parser.parse_args()
    base_text = open(args.base).read()
    respin_text = open(args.respin).read()
    base_nets = nets(base_text)
    respin_nets = nets(respin_text)
    if args.alter:
        alter(respin_text, respin_nets, base_nets, args.alter)
        return

    failures = []
    changed = []
    compared = 0
    for name, (pins, tail, _) in base_nets.items():
        if name not in respin_nets or respin_nets[name][0] != pins:
            changed.append(name)
            continue
        compared += 1
        if respin_nets[name][1] != tail:
            failures.append("net %s: routing differs from the base" % name)
    added = [name for name in respin_nets if name not in base_nets]

    # A supply net's pins may differ where the base database had pins tied
    # after its DEF was written, so only its wiring must be equal.
    respin_special = nets(respin_text, "SPECIALNETS")
    for name, (pins, tail, _) in nets(base_text, "SPECIALNETS").items():
        if name not in respin_special or respin_special[name][1] != tail:
            failures.append("special net %s: wiring differs from the base" % name)
        elif respin_special[name][0] != pins:
            print("untouched nets: special net %s has %d pins, %d in the base" % (
                name, len(respin_special[name][0]), len(pins)))
    respin_vias = via_definitions(respin_text)
    for name, definition in via_definitions(base_text).items():
        if respin_vias.get(name) != definition:
            failures.append("via %s differs from the base or is missing" % name)

    print("untouched nets: %d nets compared, %d with other pins in the respin, %d new" % (
        compared, len(changed), len(added)))
    for line in failures[:20]:
        print("untouched nets:   " + line)
    if failures:
        print("untouched nets: FAIL %d differences" % len(failures))
        sys.exit(1)
    print("untouched nets: PASS, every untouched net routed as in the base")


if __name__ == "__main__":
    main()
