import re

from verdict import CheckError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{}(),.=\[\]:]|\d+")


def net_name(token):
    """Escaped names lose their backslash; a bit select keeps its index."""
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}               # port or wire: (msb, lsb)
        self.directions = {}
        self.instances = {}            # name: (cell, {pin: [bits, msb first]})
        self.assigns = []              # (target bit, source bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_expression(tokens, module):
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.fullmatch(r"\d+'[bhd].*", token):
            bits.append(None)
        else:
            name = net_name(token)
            bits.extend(module.bits(name) if "[" not in name else [name])
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        module = None
        for statement in re.split(r";|\bendmodule\b", text):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                module = Module(tokens[1])
                modules[module.name] = module
            elif module is None:
                raise CheckError(f"{path}: text outside a module")
            elif head in ("input", "output", "inout", "wire"):
                width = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = net_name(token)
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.directions[name] = head
            elif head == "assign":
                equal = tokens.index("=")
                targets = parse_expression(tokens[1:equal], module)
                sources = parse_expression(tokens[equal + 1:], module)
                if len(targets) != len(sources):
                    raise CheckError(f"{path}: unequal assign in {module.name}")
                module.assigns.extend(zip(targets, sources))
            else:
                cell, name = head, net_name(tokens[1])
                pins = {}
                index = 2
                if tokens[index] != "(":
                    raise CheckError(f"{path}: unread statement in {module.name}: {statement.strip()[:80]}")
                index += 1
                while index < len(tokens) and tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    index = start
                    while True:
                        if tokens[index] == "(":
                            depth += 1
                        elif tokens[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    pins[pin] = parse_expression(tokens[start:index], module)
                    index += 1
                    if index < len(tokens) and tokens[index] == ",":
                        index += 1
                module.instances[name] = (cell, pins)
    return modules
