"""Drop the short zero-extension tails of routed wires from a DEF before it is streamed.

The detailed router can end a wire with a segment of a few nanometres whose last point has
extension 0, such as '( 80940 * ) ( 80937 * 0 )'. KLayout's DEF reader joins such a segment with
the one before it and ends the joined path at the tail's point without extension, so the stream
loses the slice that the segment before reaches with its own half-width extension (the lane's
r34 ECO route left six, and sign-off's LVS found five M2 wires missing from the GDS). Where the
tail is shorter than the narrowest half width (9 nm on M2 and M3), ends its path and follows a
segment, that segment's own extension already covers it, so the tail point is dropped and the
wire's shapes stay the same. A tail that follows the first point of its path stays: that point's
extension points away from the tail, and dropping it lost 3 nm of M2 from the lane's r35 stream
(sign-off's gds/wires, at 13.111 90.567 um).

usage: def_short_tails.py IN.def OUT.def
"""

import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")
SHORTEST_HALF_WIDTH = 9  # DEF units (nm): half of M2's and M3's 18 nm width


def fix_statement(text):
    """Returns the statement without its short tails, and the number dropped."""
    tokens = re.split(r"(\([^()]*\)|;|\bNEW\b)", text)
    dropped = 0
    x = y = None
    previous = None  # index, explicit extension of the path's last point
    points = 0  # points read so far in this path
    for index, token in enumerate(tokens):
        if token == "NEW":
            previous = None
            points = 0
            continue
        match = POINT.fullmatch(token.strip()) if token.startswith("(") else None
        if not match:
            # A via or any other word after a point ends the tail test for that point
            if token.strip() and token.strip() != ";":
                if previous is not None and re.search(r"[A-Za-z]", token):
                    previous = (previous[0], "via")
            continue
        px, py, extension = match.groups()
        nx = x if px == "*" else int(px)
        ny = y if py == "*" else int(py)
        if (extension == "0" and previous is not None and previous[1] is None and x is not None
                and points > 1 and 0 < abs(nx - x) + abs(ny - y) < SHORTEST_HALF_WIDTH
                and ends_path(tokens, index)):
            tokens[index] = ""
            dropped += 1
            continue
        x, y = nx, ny
        previous = (index, extension)
        points += 1
    return "".join(tokens), dropped


def ends_path(tokens, index):
    """True where nothing but white space comes between this point and NEW or the end."""
    for token in tokens[index + 1:]:
        if token == "NEW" or token == ";":
            return True
        if token.strip():
            return False
    return True


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_short_tails: no NETS section in {source}")
    section = text[start:end]
    statements = re.split(r"(?m)^(?=\s*- )", section)
    total = 0
    for index, statement in enumerate(statements):
        if "ROUTED" in statement:
            statements[index], dropped = fix_statement(statement)
            total += dropped
    with open(target, "w") as handle:
        handle.write(text[:start] + "".join(statements) + text[end:])
    print(f"def_short_tails: dropped {total} short zero-extension wire tails")


if __name__ == "__main__":
    main()
