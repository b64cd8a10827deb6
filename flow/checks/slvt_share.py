import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read, top_of

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("R", "L", "SL", "SRAM")


def flatten(modules, name, flavours, macros, levels, seen=()):
    if name in seen:
        raise NetlistError(f"module {name} instantiates itself")
    for master, _, _ in modules[name].instances:
        if master in modules and master not in levels:
            flatten(modules, master, flavours, macros, levels, seen + (name,))
        elif PHYSICAL.match(master):
            continue
        elif CELL.match(master):
            flavours[CELL.match(master).group(1)] += 1
        else:
            macros[master] += 1


def share(flavours):
    total = sum(flavours.values())
    return total, (100.0 * flavours["SL"] / total if total else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = {}
    try:
        netlists = []
        for path in args.netlists:
            modules = read(path)
            netlists.append((path, modules, top_of(modules, path)))
        tops = [top for _, _, top in netlists]
        for path, modules, top in netlists:
            if top in levels:
                raise NetlistError(f"{path}: level {top} given twice")
            flavours, macros = Counter(), Counter()
            flatten(modules, top, flavours, macros, set(tops) - {top})
            if not flavours:
                raise NetlistError(f"{path}: {top} has no standard cell")
            levels[top] = (flavours, macros)
    except (OSError, NetlistError) as error:
        print(f"FAIL slvt: {error}")
        return 1

    # A level placed inside another counts once for each instance.
    placed = Counter({name: 1 for name in levels})
    for name, (flavours, macros) in levels.items():
        for master, count in macros.items():
            if master in levels:
                placed[master] = count * placed[name]

    overall = Counter()
    rows = []
    for name, (flavours, macros) in levels.items():
        for flavour, count in flavours.items():
            overall[flavour] += placed[name] * count
        rows.append((name, placed[name], *share(flavours), flavours))
    rows.append(("overall", "", *share(overall), overall))

    print(f"{'level':<12}{'placed':>7}{'cells':>9}" + "".join(f"{flavour:>8}" for flavour in FLAVOURS)
          + f"{'SLVT %':>9}")
    for name, count, total, percent, flavours in rows:
        print(f"{name:<12}{count!s:>7}{total:>9}" + "".join(f"{flavours[flavour]:>8}" for flavour in FLAVOURS)
              + f"{percent:>9.1f}")
    for name, (flavours, macros) in levels.items():
        listed = ", ".join(f"{master} x{count}" for master, count in sorted(macros.items()))
        print(f"macros of {name}: {listed or 'none'}")

    over = [row[0] for row in rows if row[3] > args.limit]
    if over:
        print(f"FAIL slvt: share above {args.limit:g}% at {', '.join(over)}")
        return 1
    print(f"PASS slvt: at most {max(row[3] for row in rows):.1f}% against {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
