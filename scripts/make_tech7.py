#!/usr/bin/env python3
"""Write the seven-layer technology LEF from the kit's nine-layer one.

Everything above M7 in the kit's layer stack goes: V7, M8, V8, M9, and the
pad cut V9 with the Pad layer, which connect to nothing once M9 is gone.
Every VIA and VIARULE that names one of those layers goes with them. All
other text is copied unchanged, so that the kit's DRC and LVS decks apply.
"""

import argparse
import re
import sys

TOP_LAYER = "M7"
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
KEPT_STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

SECTION = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)")
BLOCK = re.compile(r"^\s*(PROPERTYDEFINITIONS|UNITS)\s*$")
LAYER_REFERENCE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


class TechError(Exception):
    pass


def split_sections(lines):
    """Yield (kind, name, first, last) for each named top-level section."""
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index]) or BLOCK.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.group(1), match.group(match.lastindex)
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        for last in range(index + 1, len(lines)):
            if end.match(lines[last]):
                break
        else:
            raise TechError(f"line {index + 1}: {kind} {name} has no END {name}")
        yield kind, name, index, last
        index = last + 1


def layer_type(lines, first, last):
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*TYPE\s+(\w+)\s*;", line)
        if match:
            return match.group(1)
    return None


def layer_direction(lines, first, last):
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*DIRECTION\s+(\w+)\s*;", line)
        if match:
            return match.group(1)
    return None


def cut_stack(text):
    lines = text.splitlines(keepends=True)
    if not any(re.match(r"^\s*END\s+LIBRARY\b", line) for line in lines):
        raise TechError("no END LIBRARY: the file is cut short or is no LEF")

    sections = list(split_sections(lines))
    layers = [(name, first, last) for kind, name, first, last in sections if kind == "LAYER"]
    stack = [name for name, first, last in layers
             if layer_type(lines, first, last) in ("ROUTING", "CUT")]

    expected = KEPT_STACK + REMOVED
    position = stack.index("M1") if "M1" in stack else -1
    found = stack[position:] if position >= 0 else []
    if found != expected:
        missing = [name for name in expected if name not in stack]
        detail = f"missing {', '.join(missing)}" if missing else f"order is {' '.join(found)}"
        raise TechError(f"unexpected layer stack above M1 ({detail}); expected {' '.join(expected)}")

    types = {name: layer_type(lines, first, last) for name, first, last in layers}
    for name in KEPT_STACK + REMOVED:
        wanted = "CUT" if name.startswith("V") else "ROUTING"
        if types[name] != wanted:
            raise TechError(f"layer {name} has TYPE {types[name]}, expected {wanted}")

    top = next((first, last) for name, first, last in layers if name == TOP_LAYER)
    if layer_direction(lines, *top) != "VERTICAL":
        raise TechError(f"{TOP_LAYER} is not VERTICAL, so its straps could not run north to south")

    drop = set()
    removed = {"LAYER": [], "VIA": [], "VIARULE": []}
    for kind, name, first, last in sections:
        named = {m.group(1) for m in map(LAYER_REFERENCE.match, lines[first + 1:last]) if m}
        if kind == "LAYER" and name in REMOVED:
            pass
        elif kind in ("VIA", "VIARULE") and named & set(REMOVED):
            if not named <= set(REMOVED) | {TOP_LAYER}:
                raise TechError(f"{kind} {name} joins {' '.join(sorted(named))}, not only layers from {TOP_LAYER} up")
        elif named & set(REMOVED):
            raise TechError(f"{kind} {name} names {' '.join(sorted(named & set(REMOVED)))}; no rule for cutting it")
        else:
            continue
        removed[kind].append(name)
        drop.update(range(first, last + 1))

    kept = [line for number, line in enumerate(lines) if number not in drop]
    for number, line in enumerate(kept):
        words = re.findall(r"[A-Za-z0-9_]+", line.split("#")[0])
        if any(word in REMOVED for word in words):
            raise TechError(f"a removed layer is still named outside its sections: {line.strip()!r}")
    if not removed["VIA"] or not removed["VIARULE"]:
        raise TechError("no VIA or VIARULE to the removed layers was found; unexpected structure")
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the kit's technology LEF")
    parser.add_argument("output", help="the seven-layer technology LEF to write")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            text = handle.read()
        kept, removed = cut_stack(text)
    except (OSError, TechError) as error:
        print(f"make_tech7: {args.source}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/make_tech7.py from {args.source}; do not edit.\n")
        handle.writelines(kept)
    for kind, names in removed.items():
        print(f"make_tech7: removed {kind} {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
