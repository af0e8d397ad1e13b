#!/usr/bin/env python3
import argparse
import re
import sys

LIST = re.compile(r"^(?P<name>{prefix}ECO_\w*(CELLS|PINS|REGISTERS))\s*:?=\s*(?P<value>.*)$")
ADDPREFIX = re.compile(r"\$\(addprefix\s+([^,()]+),([^()]*)\)")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\($")
REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl)")
COUNTER = re.compile(
    r"(^|\.)(cell|rebuffer|wire|split|clone|gate_clone|place|hold|buffer|input|output|fanout|"
    r"max_length|load_slew|delay|clkbuf|clkload|net)_?\d+$")


def fail(message):
    print(f"ECO NAMES FAIL: {message}")
    sys.exit(1)


def read_lists(path, prefix):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    lines = []
    for line in text.replace("\\\n", " ").splitlines():
        if not line.lstrip().startswith("#"):
            lines.append(line)
    pattern = re.compile(LIST.pattern.format(prefix=re.escape(prefix)))
    lists = {}
    for line in lines:
        match = pattern.match(line)
        if not match:
            continue
        value = match["value"]
        value = ADDPREFIX.sub(lambda m: " ".join(m[1].strip() + word for word in m[2].split()), value)
        if "$" in value or "#" in value:
            fail(f"{match['name']} in {path}: can't parse '{value}'")
        lists[match["name"]] = value.split()
    if not lists:
        fail(f"no {prefix}ECO_ list in {path}")
    return lists


def read_netlist(path):
    masters = {}
    ports = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match["master"] not in ("module", "input", "output", "wire", "assign"):
                name = match["name"].lstrip("\\")
                masters[name] = match["master"]
                ports[name] = set()
                current = name
                continue
            if current:
                for port in re.findall(r"\.(\w+)\s*\(", line):
                    ports[current].add(port)
                if line.strip().endswith(");"):
                    current = None
    if not masters:
        fail(f"no instances in {path}")
    return masters, ports


def matches(pattern, names):
    if "*" not in pattern:
        return [pattern] if pattern in names else []
    regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    return [name for name in names if regex.match(name)]


# A cell must be a register of the RTL and a pin must be a macro's port. Names that synthesis
# or repair numbered hold for one layout only.
def judge(token, kind, masters, ports):
    instance, _, pin = token.partition("/")
    found = matches(instance, masters)
    counter = " (a name from a tool's counter)" if COUNTER.search(instance) else ""
    if not found:
        return f"not in the synthesized netlist{counter}", None
    for name in found:
        master = masters[name]
        is_macro = not master.startswith("sg13g2_")
        is_register = bool(REGISTER_MASTER.match(master)) and name.endswith("_reg")
        if kind == "pin":
            if not is_macro:
                return f"{name} is a {master}, no macro{counter}", None
            base = re.sub(r"\[\d+\]$", "", pin)
            if base not in ports[name]:
                return f"{master} has no port {base}", None
        elif not is_register:
            return f"{name} is a {master}, no register of the RTL{counter}", None
    return None, f"{len(found)} {'macro' if kind == 'pin' else 'register'}s" if len(found) > 1 else \
        f"{masters[found[0]]}"


def main():
    parser = argparse.ArgumentParser(description="names in the ECO lists against the netlist")
    parser.add_argument("--makefile", required=True)
    parser.add_argument("--prefix", required=True, help="CORE_ or TILE_")
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    args = parser.parse_args()

    lists = read_lists(args.makefile, args.prefix)
    masters, ports = read_netlist(args.netlist)
    names = bad = 0
    for variable, words in lists.items():
        if "SIZE" in variable:
            if len(words) % 2:
                fail(f"{variable}: {len(words)} words, not instance and master pairs")
            tokens = words[0::2]
        else:
            tokens = words
        if not tokens:
            print(f"{variable}: empty")
        for token in tokens:
            names += 1
            name = token
            if token.startswith("load:"):
                if "SIZE" not in variable:
                    fail(f"{variable}: load: stands only in lists of sizes")
                name = token[len("load:"):]
            kind = "pin" if "/" in name else "cell"
            if kind == "pin" and token == name and "PINS" not in variable:
                fail(f"{variable}: {token} names a pin where a cell is due")
            if kind == "cell" and "PINS" in variable:
                fail(f"{variable}: {token} names no pin")
            reason, description = judge(name, kind, masters, ports)
            if reason:
                bad += 1
                print(f"BAD {variable} {token}: {reason}")
            else:
                print(f"OK {variable} {token}: {description}")
    if bad:
        print(f"ECO NAMES FAIL: {bad} of {names} names in {len(lists)} lists are no register or "
              f"macro of the RTL")
        sys.exit(1)
    print(f"ECO NAMES PASS: {names} names in {len(lists)} lists")


if __name__ == "__main__":
    main()
