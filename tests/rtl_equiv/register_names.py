# ============================================================================
# register_names.py    Register names of release 1.0 in release 1.1
# ============================================================================

import argparse
import re
import sys

ENTRY_BITS = 25

# Release 1.1 packs the elastic buffer storage into one vector of eight
# entries, so a bit of entry e is bit 25 * e + b of the vector.
RULES = [
    (
        re.compile(r"(?P<path>(?:.*\.)?u_ebuf\.mem)\[(?P<entry>\d+)\]\[(?P<bit>\d+)\]"),
        re.compile(r"(?P<path>(?:.*\.)?u_ebuf\.mem)\[(?P<index>\d+)\]"),
        lambda m: f"{m['path']}[{ENTRY_BITS * int(m['entry']) + int(m['bit'])}]",
        lambda m: f"{m['path']}[{int(m['index']) // ENTRY_BITS}][{int(m['index']) % ENTRY_BITS}]",
    ),
]


def forward(name):
    for old, _, to_new, _ in RULES:
        match = old.fullmatch(name)
        if match:
            return to_new(match)
    return name


def back(name):
    for _, new, _, to_old in RULES:
        match = new.fullmatch(name)
        if match:
            return to_old(match)
    return name


# Escaped names in a netlist, with the cell tag of a register kept apart
ESCAPED = re.compile(r"\\(?P<name>[^\s$]+)(?P<tag>\$\S*)?(?=\s)")


def rename_netlist(text):
    return ESCAPED.sub(lambda m: "\\" + forward(m["name"]) + (m["tag"] or ""), text)


def register_list(text):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+\\(?P<name>[^\s$]+)\$_\w+\s*\(", text, re.M):
        names.add(match["name"])
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="Map register names between the two releases.")
    parser.add_argument("action", choices=["netlist", "registers"])
    parser.add_argument("--to", choices=["new", "old"], default="new")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as source:
        text = source.read()
    if args.action == "netlist":
        if args.to != "new":
            sys.exit("register_names: a netlist is only renamed to the new names")
        result = rename_netlist(text)
    else:
        mapping = forward if args.to == "new" else back
        result = "".join(mapping(name) + "\n" for name in register_list(text))
    with open(args.output, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()
