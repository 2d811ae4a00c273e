# ============================================================================
# netlist.py
# Reader for flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(expression, widths):
    """Bit names of a connection, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        depth, part = 0, []
        for token in expression[1:-1] + [","]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += bits_of(part, widths)
                part = []
            else:
                part.append(token)
        return bits
    if "'" in expression[0]:
        size, value = expression[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = clean(expression[0])
    if len(expression) >= 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{expression[2]}]"]
    if len(expression) >= 6 and expression[1] == "[" and expression[3] == ":":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if len(expression) != 1:
        raise NetlistError("connection not understood: " + " ".join(expression))
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read(path):
    """Modules of a netlist by name. Each instance is (cell, name, {pin bit: net})."""
    words = tokens(open(path).read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(clean(words[position + 1]))
        position += 2
        if words[position] == "(":
            close = words.index(")", position)
            module.ports = [clean(word) for word in words[position + 1:close] if word != ","]
            position = close + 1
        position += 1
        statement = []
        while words[position] != "endmodule":
            if words[position] == ";":
                parse_statement(module, statement)
                statement = []
            else:
                statement.append(words[position])
            position += 1
        modules[module.name] = module
        position += 1
    return modules


def parse_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (clean(word) for word in rest if word != ","):
            if width:
                module.widths[name] = width
            if head != "wire":
                module.directions[name] = head
        return
    if head == "assign":
        equal = statement.index("=")
        left = bits_of(statement[1:equal], module.widths)
        right = bits_of(statement[equal + 1:], module.widths)
        if len(left) != len(right):
            raise NetlistError("assign of unequal widths: " + " ".join(statement))
        module.assigns += list(zip(left, right))
        return
    cell, name = head, clean(statement[1])
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError("statement not understood: " + " ".join(statement[:8]))
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != ".":
            raise NetlistError(f"positional connection in {name}")
        pin = clean(body[position + 1])
        depth, end = 0, position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances.append((cell, name, pins))


def cell_directions(paths):
    """Pin directions of the cells in Verilog model files, by cell name."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path, errors="replace").read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?([^;]*);",
                                           match.group(2)):
                for pin in declaration.group(3).replace(" ", "").split(","):
                    if pin:
                        pins[pin] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions
