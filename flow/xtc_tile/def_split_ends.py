#!/usr/bin/env python3
# Split short path ends in a routed DEF

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")
VIA = re.compile(r"^VIA(\d)(\d)$")


# The database gives every segment of a path its own end extensions. KLayout joins collinear
# segments into one path and applies only the last point's extension, so where a path ends in a
# short collinear stub with an explicit extension, the GDS loses the overhang of the segment
# before it. Writing that stub as a path of its own gives KLayout the database's shapes.
def split_statement(text):
    """Return the statement with its final stub split off, or None to keep it."""
    tokens = TOKEN.findall(text)
    if len(tokens) < 5 or tokens[0] not in ("ROUTED", "NEW") or not tokens[-1].startswith("("):
        return None
    last = POINT.fullmatch(tokens[-1])
    previous = POINT.fullmatch(tokens[-2])
    if not last or not previous or last.group(3) is None or previous.group(3) is not None:
        return None

    # Follow the layer and the absolute point along the path
    layer = tokens[1]
    x = y = None
    for token in tokens[2:-1]:
        point = POINT.fullmatch(token)
        if point:
            x = point.group(1) if point.group(1) != "*" else x
            y = point.group(2) if point.group(2) != "*" else y
            continue
        via = VIA.match(token)
        if not via:
            return None
        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
        if layer not in (lower, upper):
            return None
        layer = upper if layer == lower else lower
    if x is None or y is None:
        return None

    end_x = last.group(1) if last.group(1) != "*" else x
    end_y = last.group(2) if last.group(2) != "*" else y
    head = text[: text.rindex(tokens[-1])].rstrip()
    return f"{head}\n      NEW {layer} ( {x} {y} ) ( {end_x} {end_y} {last.group(3)} )"


def main():
    path = sys.argv[1]
    with open(path) as source:
        lines = source.read().split("\n")

    output = []
    statement = []
    split = 0

    # Rewrite one routing statement, which runs from ROUTED or NEW to the next statement or ;
    def flush():
        nonlocal split
        if not statement:
            return
        body = "\n".join(statement).strip()
        closing = body.endswith(";")
        core = body[:-1].rstrip() if closing else body
        plus = core.startswith("+")
        result = split_statement(core[1:].strip() if plus else core)
        if result:
            split += 1
            output.append("      " + ("+ " if plus else "") + result + (" ;" if closing else ""))
        else:
            output.extend(statement)
        statement.clear()

    in_nets = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped.startswith("END NETS"):
            in_nets = False
        if statement and stripped.startswith(("NEW ", "+ ", "- ", "END ")):
            flush()
        if statement or (in_nets and stripped.startswith(("+ ROUTED ", "NEW "))):
            statement.append(line)
            if stripped.endswith(";"):
                flush()
        else:
            output.append(line)
    flush()

    with open(path, "w") as target:
        target.write("\n".join(output))
    print(f"def_split_ends.py: split {split} path ends in {path}")


if __name__ == "__main__":
    main()
