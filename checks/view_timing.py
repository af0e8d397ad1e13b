import argparse
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}
DIRECTIONS = {"input": "in", "output": "out"}
PASSES = ["ideal", "driven", "ocv"]
JUDGED = "ideal"


def read_result(path):
    """{(pass, group, direction, check): {port: slack or None}}"""
    rows = {}
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, group, port, direction, check, slack = line.split()
        key = (name, group, direction, check)
        rows.setdefault(key, {})[port] = None if slack == "none" else float(slack)
    return rows


def worst(slacks):
    timed = [(slack, port) for port, slack in slacks.items() if slack is not None]
    return min(timed) if timed else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limit-ps", type=float, required=True)
    arguments = parser.parse_args()

    faults = []
    table = []
    for corner in arguments.corners:
        layout = read_result(arguments.folder / f"layout_{corner}.txt")
        view = read_result(arguments.folder / f"view_{corner}.txt")
        if layout is None or view is None:
            faults.append(f"{corner}: no result from the {'layout' if layout is None else 'view'} side")
            continue
        for key in sorted(layout, key=lambda key: (PASSES.index(key[0]), key[1], key[2], key[3])):
            name, group, direction, check = key
            layout_slacks = layout[key]
            view_slacks = view.get(key, {})
            layout_worst, layout_port = worst(layout_slacks)
            view_worst, view_port = worst(view_slacks)
            judged = name == JUDGED
            name = f"{corner} {name} {group} {DIRECTIONS[direction]} {CHECKS[check]}"

            # PRESENCE
            if layout_worst is None and view_worst is None:
                if judged:
                    faults.append(f"{name}: no timed path on either side")
                continue
            one_sided = sorted(port for port in set(layout_slacks) | set(view_slacks)
                               if (layout_slacks.get(port) is None) != (view_slacks.get(port) is None))
            if judged and (layout_worst is None or view_worst is None):
                faults.append(f"{name}: missing on the {'layout' if layout_worst is None else 'view'} side")
            if judged and one_sided:
                faults.append(f"{name}: {len(one_sided)} ports timed on one side only ({' '.join(one_sided[:5])})")

            # DIFFERENCE
            if layout_worst is None or view_worst is None:
                table.append((name, layout_worst, view_worst, None, None, layout_port, view_port))
                continue
            difference = 1000 * (view_worst - layout_worst)
            ports = [port for port in layout_slacks
                     if layout_slacks[port] is not None and view_slacks.get(port) is not None]
            largest = max(ports, key=lambda port: abs(view_slacks[port] - layout_slacks[port]))
            port_difference = 1000 * (view_slacks[largest] - layout_slacks[largest])
            table.append((name, layout_worst, view_worst, difference, port_difference, layout_port,
                          view_port))
            if judged and abs(difference) > arguments.limit_ps:
                faults.append(f"{name}: view minus layout {difference:+.0f} ps")

    print(f"{'corner pass group ports check':34} {'layout ns':>9} {'view ns':>9} {'diff ps':>8} "
          f"{'port ps':>8}  worst port (layout, view)")
    for name, layout_worst, view_worst, difference, port_difference, layout_port, view_port in table:
        cells = [f"{value:9.3f}" if value is not None else f"{'none':>9}" for value in (layout_worst, view_worst)]
        cells += [f"{value:+8.0f}" if value is not None else f"{'':>8}" for value in (difference, port_difference)]
        print(f"{name:34} {' '.join(cells)}  {layout_port}, {view_port}")
    print(f"Rows of the {JUDGED} pass are judged against {arguments.limit_ps:.0f} ps, the others are shown.")
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"VIEW TIMING FAIL: {len(faults)} faults")
        sys.exit(1)
    print("VIEW TIMING PASS")


if __name__ == "__main__":
    main()
