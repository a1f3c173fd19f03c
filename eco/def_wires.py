# ======================================================================
# def_wires.py  Routing of named nets, read from a DEF
# ======================================================================

import sys


def statements(lines):
    text = []
    inside = False
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        text.extend(words)
        if text and text[-1] == ";":
            yield text
            text = []


def events(words):
    """Paths of one net as path, point, via and rect events."""
    found = []
    index = 0
    routed = False
    x = y = None
    while index < len(words):
        word = words[index]
        if word == "+":
            routed = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routed:
                found.append(["path", words[index]])
                index += 1
            continue
        if not routed:
            index += 1
            continue
        if word == "NEW":
            found.append(["path", words[index + 1]])
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            ext = values[2] if len(values) > 2 else "-"
            found.append(["point", str(x), str(y), ext])
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            found.append(["rect"] + words[index + 2:end])
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            found.append(["virtual", str(x), str(y)])
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", ";"):
            index += 1
        else:
            found.append(["via", word])
            index += 1
    return found


def main():
    def_path, names_path = sys.argv[1:3]
    with open(names_path) as handle:
        names = set(handle.read().split())
    with open(def_path) as handle:
        for words in statements(handle):
            if words[0] != "-" or words[1] not in names:
                continue
            print("net", words[1])
            for event in events(words[2:]):
                print(" ".join(event))


if __name__ == "__main__":
    main()
