# ======================================================================
# clock_keepout.py  Free tracks beside the clock wires, read from a DEF
# ======================================================================

import bisect
import sys

from def_wires import events



def sections(lines, names):
    """Statements of the named DEF sections, as (section, words)."""
    section = None
    text = []
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] and words[0] in names:
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        text.extend(words)
        if text and text[-1] == ";":
            yield section, text
            text = []


def via_table(words):
    """Metal extents {layer: (x0, y0, x1, y1)} of one via of the VIAS section."""
    extents = {}
    if "LAYERS" in words:
        at = words.index("LAYERS")
        bottom, top = words[at + 1], words[at + 3]
        cut = [int(value) for value in words[words.index("CUTSIZE") + 1:][:2]]
        spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:][:2]]
        rows, columns = [int(value) for value in words[words.index("ROWCOL") + 1:][:2]]
        enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:][:4]]
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        for layer, (x, y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            half_x, half_y = width // 2 + x, height // 2 + y
            extents[layer] = (-half_x, -half_y, half_x, half_y)
        return extents
    index = 0
    while "RECT" in words[index:]:
        index = words.index("RECT", index) + 1
        layer = words[index]
        box = tuple(int(words[index + offset]) for offset in (2, 3, 6, 7))
        if layer in extents:
            old = extents[layer]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        extents[layer] = box
    return extents


def landings(name, point, vias, layers):
    """Boxes (layer, box) of a via's metal on the keep-out layers."""
    if name in vias:
        extents = vias[name]
    else:
        # A via of the technology, VIAnm, lands on Mn and Mm
        digits = [character for character in name if character.isdigit()][:2]
        extents = {}
        for digit in digits:
            layer = "M" + digit
            if layer in layers:
                half = layers[layer]["pitch"] // 2
                extents[layer] = (-half, -half, half, half)
    return [(layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
            for layer, box in extents.items() if layer in layers]


def special_boxes(words, layers, vias):
    """Wire boxes (layer, box) of one special net, its vias as wide as an array."""
    boxes = []
    index = words.index("+") if "+" in words else len(words)
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            step = 2 if word == "SHIELD" else 1
            layer = words[index + step]
            width = int(words[index + step + 1])
            last = None
            index += step + 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer in layers and width > 0:
                boxes.append((layer, segment(last, (x, y), width // 2, width // 2)))
            last = (x, y)
            index = end + 1
        elif word == "+":
            if words[index + 1] in ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT"):
                index += 3
            elif words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            else:
                index += 2
        elif word == ";":
            index += 1
        else:
            if last is not None:
                boxes.extend(landings(word, last, vias, layers))
            index += 1
    return boxes


def segment(start, end, half, ext):
    (x0, y0), (x1, y1) = start, end
    return (min(x0, x1) - (ext if y0 == y1 else half),
            min(y0, y1) - (half if y0 == y1 else ext),
            max(x0, x1) + (ext if y0 == y1 else half),
            max(y0, y1) + (half if y0 == y1 else ext))


def net_boxes(words, layers, vias):
    """Segments and via landings of one regular net, and its long runs."""
    boxes = []
    runs = []
    layer = None
    last = None
    for event in events(words):
        kind = event[0]
        if kind == "path":
            layer = event[1]
            last = None
        elif kind == "point":
            x, y = int(event[1]), int(event[2])
            if layer in layers:
                half = layers[layer]["width"] // 2
                ext = half if event[3] == "-" else int(event[3])
                if last is not None:
                    boxes.append((layer, segment(last, (x, y), half, ext)))
                    runs.append((layer, last, (x, y)))
                else:
                    boxes.append((layer, (x - half, y - half, x + half, y + half)))
            last = (x, y)
        elif kind == "virtual":
            last = (int(event[1]), int(event[2]))
        elif kind == "via" and last is not None:
            boxes.extend(landings(event[1], last, vias, layers))
    return boxes, runs


class Shapes:
    """Boxes of one layer, found by their extent across the tracks."""

    def __init__(self, boxes, vertical):
        self.vertical = vertical
        self.boxes = sorted(boxes, key=lambda box: self.across(box)[0])
        self.starts = [self.across(box)[0] for box in self.boxes]
        self.reach = max((self.across(box)[1] - self.across(box)[0] for box in self.boxes),
                         default=0)

    def across(self, box):
        return (box[0], box[2]) if self.vertical else (box[1], box[3])

    def along(self, box):
        return (box[1], box[3]) if self.vertical else (box[0], box[2])

    def blocked(self, low, high, start, end):
        """Intervals along the tracks that boxes take between low and high."""
        found = []
        first = bisect.bisect_left(self.starts, low - self.reach)
        last = bisect.bisect_right(self.starts, high)
        for box in self.boxes[first:last]:
            box_low, box_high = self.across(box)
            if box_high <= low or box_low >= high:
                continue
            begin, finish = self.along(box)
            if finish <= start or begin >= end:
                continue
            found.append((begin, finish))
        return found


def free_pieces(start, end, taken, gap, shortest):
    pieces = []
    cursor = start
    for begin, finish in sorted(taken):
        if begin - gap > cursor:
            pieces.append((cursor, begin - gap))
        cursor = max(cursor, finish + gap)
    if end > cursor:
        pieces.append((cursor, end))
    return [piece for piece in pieces if piece[1] - piece[0] >= shortest]


def main():
    def_path, settings_path = sys.argv[1:3]
    layers = {}
    clocks = set()
    avoids = set()
    tracks = 2
    shortest = 1000
    with open(settings_path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "layer":
                name, direction, pitch, width, spacing = words[1:6]
                layers[name] = {"vertical": direction == "VERTICAL", "pitch": int(pitch),
                                "width": int(width), "spacing": int(spacing)}
            elif words[0] == "clock":
                clocks.add(words[1])
            elif words[0] == "avoid":
                avoids.add(words[1])
            elif words[0] == "tracks":
                tracks = int(words[1])
            elif words[0] == "shortest":
                shortest = int(words[1])

    boxes = {name: [] for name in layers}
    runs = []
    vias = {}
    with open(def_path) as handle:
        for section, words in sections(handle, ("VIAS", "NETS", "SPECIALNETS")):
            if words[0] != "-":
                continue
            if section == "VIAS":
                vias[words[1]] = via_table(words)
                continue
            if section == "SPECIALNETS":
                for layer, box in special_boxes(words[2:], layers, vias):
                    boxes[layer].append(box)
                continue
            clock = words[1] in clocks
            found, net_runs = net_boxes(words[2:], layers, vias)
            # A keep-out stays a track further from the wires of a
            # clock net that is not held, which the router would move
            margin = 0
            for layer, box in found:
                if words[1] in avoids:
                    margin = layers[layer]["pitch"]
                boxes[layer].append((box[0] - margin, box[1] - margin,
                                     box[2] + margin, box[3] + margin))
            if clock:
                runs.extend(run for run in net_runs
                            if abs(run[1][0] - run[2][0]) + abs(run[1][1] - run[2][1]) >= shortest)

    shapes = {name: Shapes(boxes[name], layers[name]["vertical"]) for name in layers}
    pieces = {}
    for layer, start, end in runs:
        rule = layers[layer]
        vertical = start[0] == end[0]
        if vertical != rule["vertical"]:
            continue
        centre = start[0] if vertical else start[1]
        first, last = sorted((start[1], end[1]) if vertical else (start[0], end[0]))
        half = rule["width"] // 2
        for side in (-1, 1):
            for track in range(1, tracks + 1):
                middle = centre + side * track * rule["pitch"]
                low, high = middle - half, middle + half
                taken = shapes[layer].blocked(low - rule["spacing"], high + rule["spacing"],
                                              first, last)
                found = free_pieces(first, last, taken, rule["spacing"], shortest // 4)
                pieces.setdefault((layer, low, high), []).extend(found)

    # Overlapping pieces of one track are merged
    count = 0
    for (layer, low, high), found in sorted(pieces.items()):
        merged = []
        for begin, finish in sorted(found):
            if merged and begin <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], finish)
            else:
                merged.append([begin, finish])
        for begin, finish in merged:
            box = (low, begin, high, finish) if layers[layer]["vertical"] else (begin, low, finish, high)
            print(layer, *box)
            count += 1
    if count == 0 and runs:
        sys.exit("clock_keepout.py: no free track beside %d clock runs" % len(runs))


if __name__ == "__main__":
    main()
