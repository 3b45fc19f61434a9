import re
import sys

# The top reads the slice through a copy of its LEF without the M6
# obstruction, which the placement stage puts back as a routing obstruction
# of the top over each slice. The global router blocks 5 of the 9 M7 tracks
# of a gcell over a macro whose obstructions reach M6, and M7 is the only
# layer that the top routes over a slice (run top-region-spread).
source, target = sys.argv[1:3]
text = open(source).read()

obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstructions:
    sys.exit(f"{source}: no OBS section")
layers = re.split(r"\n(?=    LAYER )", obstructions.group(1))
kept = [layer for layer in layers if not layer.strip().startswith("LAYER M6 ;")]
if len(kept) == len(layers):
    sys.exit(f"{source}: no M6 obstruction")
if any(re.search(r"\bLAYER M[7-9] ;", layer) for layer in kept):
    sys.exit(f"{source}: obstructions above M6")

start, end = obstructions.span(1)
open(target, "w").write(text[:start] + "\n".join(kept) + text[end:])
print(f"{target}: M6 obstruction moved to the top, {len(kept)} obstruction layers kept")
