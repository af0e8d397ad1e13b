"""Lists every register whose output reaches a weight SRAM pin, and fails on any of them that has
an asynchronous clear or preset.

Reads the JSON netlist that checks/sram_reset.sh writes from the RTL after proc and flatten,
with the SRAM macro as a Liberty blackbox. From each input pin of each SRAM macro whose instance
path contains SCOPE (the clock pin aside), it walks back through combinational cells to the
registers that drive the pin. A register with an asynchronous clear or preset changes its
output through a clear or preset arc, which the timer follows only when asked, so its path into
the pin is not timed by setup and hold. Usage: sram_reset.py NETLIST.json SCOPE SRAMS
"""
import json
import sys

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}
ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr",
         "$sr"}
SYNC = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
COMBINATIONAL_PREFIX = "$"


def fail(message):
    print(f"SRAM RESET FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: sram_reset.py NETLIST.json SCOPE SRAMS")
    path, scope, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in {path}, one expected")
    cells = tops[0]["cells"]

    # Which cell drives each bit, and through which output port.
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    srams = sorted(name for name, cell in cells.items()
                   if cell["type"] == MACRO and scope in name)
    if len(srams) != expected:
        fail(f"{len(srams)} SRAM macros under '{scope}', {expected} expected")

    registers = {}
    for sram in srams:
        cell = cells[sram]
        pins = [port for port, direction in cell["port_directions"].items()
                if direction == "input" and port not in CLOCK_PINS]
        if "A_MEN" not in pins or "A_WEN" not in pins:
            fail(f"{sram} has no A_MEN or A_WEN input")
        for pin in pins:
            stack = [bit for bit in cell["connections"][pin] if isinstance(bit, int)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit not in driver:
                    continue                    # a port of the top or an undriven bit
                name, port = driver[bit]
                source = cells[name]
                kind = source["type"]
                if kind in ASYNC or kind in SYNC:
                    registers.setdefault(name, [kind, set()])[1].add(f"{sram}.{pin}")
                elif kind == MACRO or not kind.startswith(COMBINATIONAL_PREFIX):
                    continue                    # another macro's output or a kit cell
                else:
                    for in_port, direction in source["port_directions"].items():
                        if direction == "input":
                            stack.extend(b for b in source["connections"][in_port]
                                         if isinstance(b, int))
    if not registers:
        fail("no register reaches a weight SRAM pin, so the netlist was not read as expected")

    offenders = 0
    for name in sorted(registers):
        kind, pins = registers[name]
        asynchronous = kind in ASYNC
        offenders += asynchronous
        pin_names = sorted({pin.rsplit(".", 1)[1] for pin in pins})
        print(f"{'ASYNC' if asynchronous else 'sync '} {kind:8} {name.removeprefix('$driver$')} -> {len(pins)} pins "
              f"({', '.join(pin_names)})")
    if offenders:
        fail(f"{offenders} of {len(registers)} registers at the pins of {len(srams)} weight "
             "SRAMs have an asynchronous clear or preset")
    print(f"SRAM RESET PASS: {len(registers)} registers reach the pins of {len(srams)} weight "
          "SRAMs, none with an asynchronous clear or preset")


main()
