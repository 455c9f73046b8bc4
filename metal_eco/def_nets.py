"""Net entries of a DEF: connections and wiring, as the splice and the wire comparison read them."""

import collections

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def sections(path):
    """Yields (section, lines) for each part of the file: the named sections in order
    (VIAS, COMPONENTS, PINS, SPECIALNETS, NETS), and the text between them under None."""
    section = None
    lines = []
    for line in open(path):
        word = line.split(None, 1)[0] if line.strip() else ""
        if section is None and word in SECTIONS:
            if lines:
                yield None, lines
            section, lines = word, [line]
        elif section is not None and line.startswith("END " + section):
            lines.append(line)
            yield section, lines
            section, lines = None, []
        else:
            lines.append(line)
    if lines:
        yield section, lines


def entries(lines):
    """Splits the body of a NETS or SPECIALNETS section into (name, entry lines)."""
    name = None
    entry = []
    for line in lines[1:-1]:
        if name is None:
            words = line.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            entry = [line]
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            yield name, entry
            name = None
    if name is not None:
        raise ValueError("unterminated net entry " + name)


def tokens(entry):
    text = "".join(entry).rstrip()
    if text.endswith(";"):
        text = text[:-1]
    return text.replace("(", " ( ").replace(")", " ) ").split()


def connections(words):
    """Instance and pin pairs of an entry, from the words after its name."""
    pairs = collections.Counter()
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pairs[tuple(words[index + 1:close])] += 1
        index = close + 1
    return pairs, index


def parse(entry):
    """Connections, other attributes and wiring statements of one net entry. Each wiring
    statement is a tuple of words with every '*' replaced by the coordinate it repeats, so
    that two entries with the same wires give the same multiset of statements."""
    words = tokens(entry)
    pairs, index = connections(words)
    attributes = []
    statements = collections.Counter()
    while index < len(words):
        if words[index] != "+":
            raise ValueError("unexpected word %s in net %s" % (words[index], words[1]))
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and not (words[end] == "+" and end + 1 < len(words)
                                        and words[end + 1] not in ("SHAPE", "MASK", "STYLE")):
            end += 1
        if keyword in WIRING_KEYWORDS:
            for statement in split_statements(keyword, words[index + 2:end]):
                statements[statement] += 1
        else:
            attributes.append(" ".join(words[index + 1:end]))
        index = end
    return pairs, tuple(sorted(attributes)), statements


def split_statements(keyword, words):
    statement = []
    for word in words + ["NEW"]:
        if word == "NEW":
            if statement:
                yield expand(keyword, statement)
            statement = []
        else:
            statement.append(word)


def expand(keyword, words):
    out = [keyword]
    last = None
    index = 0
    while index < len(words):
        if words[index] != "(":
            out.append(words[index])
            index += 1
            continue
        close = words.index(")", index)
        values = words[index + 1:close]
        # RECT gives offsets from the current point, which it does not move.
        if out[-1] != "RECT":
            if last is not None:
                values = [last[position] if value == "*" and position < 2 else value
                          for position, value in enumerate(values)]
            last = values[:2]
        out.append("(" + " ".join(values) + ")")
        index = close + 1
    return tuple(out)


def layer_lengths(statements):
    """Wire length (DEF units) by layer and via count by name, of parsed statements."""
    lengths = collections.Counter()
    vias = collections.Counter()
    for statement, count in statements.items():
        layer = statement[1]
        points = []
        for position, word in enumerate(statement):
            if word.startswith("(") and statement[position - 1] != "RECT":
                points.append([int(value) for value in word.strip("()").split()[:2]])
        for first, second in zip(points, points[1:]):
            lengths[layer] += count * (abs(first[0] - second[0]) + abs(first[1] - second[1]))
        last = statement[-1]
        if not last.startswith("(") and statement[-2].startswith("(") and statement[-3] != "RECT":
            vias[last] += count
    return lengths, vias
