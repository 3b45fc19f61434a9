import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"FAIL {source}: no UNITS DISTANCE")
# Half the narrowest signal wire (M2 and M3, 18 nm)
reach = 0.009 * int(units.group(1))

# KLayout joins a wire's last segment of a few nanometres, ended without
# extension, into the segment before it and so drops that segment's own
# extension: the GDS then lacks metal that the database has. Such a stub lies
# inside the extension, so it is left out of the copy that is streamed.
end = r"(?=\s*(?:;|NEW\b|\+))"
point = r"\(\s*(\d+|\*)\s+(\d+|\*)\s*\)"
horizontal = re.compile(point + r"\s+\(\s*(\d+)\s+\*\s+0\s*\)" + end)
vertical = re.compile(point + r"\s+\(\s*\*\s+(\d+)\s+0\s*\)" + end)
removed = 0


def drop(match, axis):
    global removed
    before = match.group(axis)
    if before == "*" or abs(int(before) - int(match.group(3))) > reach:
        return match.group(0)
    # A stub that is a wire of its own has no segment before it to cover it.
    if re.search(r"(NEW|ROUTED)\s+\S+\s*$", match.string[:match.start()]):
        return match.group(0)
    removed += 1
    return f"( {match.group(1)} {match.group(2)} )"


start = text.find("\nNETS ")
stop = text.find("\nEND NETS", start)
if start < 0 or stop < 0:
    sys.exit(f"FAIL {source}: no NETS section")
nets = text[start:stop]
nets = horizontal.sub(lambda match: drop(match, 1), nets)
nets = vertical.sub(lambda match: drop(match, 2), nets)
open(target, "w").write(text[:start] + nets + text[stop:])
print(f"wire end stubs left out of the streamed DEF: {removed}")
