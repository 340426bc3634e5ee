# klayout -zz -rd source=PNG -rd target=PNG -rd colours=N -r picture_palette.py
import sys

import pya


# klayout leaves with status 0 on sys.exit with a message, so the message is written apart
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


image = pya.QImage(source).convertToFormat(pya.QImage.Format_RGB32)
if image.isNull():
    fail(f"{source}: no picture")

counts = {}
for y in range(image.height()):
    for x in range(image.width()):
        colour = image.pixel(x, y)
        counts[colour] = counts.get(colour, 0) + 1


def distance(first, second):
    return sum(((first >> shift & 255) - (second >> shift & 255)) ** 2 for shift in (16, 8, 0))


# the most common colour, then each time the colour that the palette misses by most, weighted by its pixels,
# so that a layer's colour on few pixels keeps a palette entry of its own
palette = [max(counts, key=counts.get)]
nearest = {colour: distance(colour, palette[0]) for colour in counts}
while len(palette) < min(int(colours), len(counts)):
    pick = max(counts, key=lambda colour: counts[colour] * nearest[colour])
    palette.append(pick)
    for colour in counts:
        nearest[colour] = min(nearest[colour], distance(colour, pick))

# each pixel takes its nearest palette colour, without dithering
reduced = image.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not reduced.save(target, "PNG"):
    fail(f"{target}: not written")
