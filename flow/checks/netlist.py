import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:#=~&|^+\-*/?!<>])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []       # (master, name, {pin: expression tokens})
        self.assigns = []         # (left tokens, right tokens)

    def bits(self, tokens):
        """Bit names of an expression, most significant first."""
        if tokens and tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"{self.name}: concatenation not understood: {' '.join(tokens)}")
            result, part, depth = [], [], 0
            for token in tokens[1:-1]:
                depth += (token in ("{", "[")) - (token in ("}", "]"))
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        if len(tokens) == 1 and "'" in tokens[0]:
            width, value = tokens[0].split("'")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB" or not width or len(digits) != int(width):
                raise NetlistError(f"{self.name}: constant not understood: {tokens[0]}")
            return [f"1'b{digit}" for digit in digits]
        if len(tokens) == 1:
            name = tokens[0]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{tokens[0]}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{tokens[0]}[{index}]" for index in range(high, low + step, step)]
        raise NetlistError(f"{self.name}: expression not understood: {' '.join(tokens)}")

    def port_bits(self, port):
        return self.bits([port])


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: text not understood near: {text[position:position + 60]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    if position != len(text):
        raise NetlistError(f"{path}: text not understood near: {text[position:position + 60]!r}")
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)

    modules = {}
    module = None
    for statement in split_statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            module.ports = [token for token in statement[2:] if token not in "(),"]
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:12])}")
        elif head == "endmodule":
            module = None
        elif head in DECLARATIONS:
            declared = statement[1:]
            width = None
            if declared and declared[0] == "[":
                width = (int(declared[1]), int(declared[3]))
                declared = declared[5:]
            for name in declared:
                if name == ",":
                    continue
                if width:
                    module.ranges[name] = width
                if head in ("input", "output", "inout"):
                    module.directions[name] = head
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        else:
            module.instances.append(parse_instance(statement, path))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no end")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def parse_instance(statement, path):
    master = statement[0]
    rest = statement[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, token in enumerate(rest[1:], 1):
            depth += (token == "(") - (token == ")")
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError(f"{path}: statement not understood: {' '.join(statement[:12])}")
    name = rest[0]
    body = rest[2:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"{path}: {name}: connection by order is not read")
        pin = body[index + 1]
        depth, end = 0, index + 2
        for end in range(index + 2, len(body)):
            depth += (body[end] == "(") - (body[end] == ")")
            if depth == 0:
                break
        pins[pin] = body[index + 3:end]
        index = end + 1
    return master, name, pins


def read_all(paths):
    modules = {}
    for path in paths:
        for name, module in read(path).items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = module
    return modules


def top_of(modules, path):
    used = {instance[0] for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {tops}")
    return tops[0]
