import re
from pathlib import Path

from common import CannotRun

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}
SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision"}


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S), flags=re.S)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    found = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        escaped, word, number, other = match.groups()
        if escaped is not None:
            found.append(("id", escaped))
        elif word is not None:
            found.append(("id", word))
        elif number is not None:
            found.append(("num", number))
        elif other is not None:
            found.append(("sym", other))
    if text[position:].strip():
        raise CannotRun(f"cannot read the netlist near {text[position:position + 60]!r}")
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text, source, interface_only=False):
        self.items = tokens(text)
        self.index = 0
        self.source = source
        self.interface_only = interface_only

    def peek(self, offset=0):
        spot = self.index + offset
        return self.items[spot] if spot < len(self.items) else ("end", None)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise CannotRun(f"{self.source}: expected {value or 'more'} but found {item[1]!r} (token {self.index})")
        self.index += 1
        return item[1]

    def accept(self, value):
        if self.peek()[0] in ("sym", "id") and self.peek()[1] == value:
            self.index += 1
            return True
        return False

    def skip_to(self, value):
        depth = 0
        while True:
            kind, text = self.peek()
            if kind == "end":
                raise CannotRun(f"{self.source}: unterminated statement")
            self.index += 1
            if kind == "sym" and text in "([{":
                depth += 1
            elif kind == "sym" and text in ")]}":
                depth -= 1
            elif kind == "sym" and text == value and depth == 0:
                return

    def number(self):
        kind, text = self.peek()
        if kind != "num" or "'" in text:
            raise CannotRun(f"{self.source}: expected a plain number, found {text!r}")
        self.index += 1
        return int(text)

    def range(self):
        if self.peek() != ("sym", "["):
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif word in ("primitive", "config", "package", "interface"):
                while self.take() not in ("endprimitive", "endconfig", "endpackage", "endinterface"):
                    pass
            else:
                raise CannotRun(f"{self.source}: unexpected {word!r} outside a module")
        return found

    def declaration(self, module, kind, names_only=False):
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "unsigned", "tri"):
            self.take()
        width = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports and names_only:
                    module.ports.append(name)
            if width is not None:
                module.ranges[name] = width
            if self.accept("="):
                module.assigns.append(([("id", name)], self.expression_tokens()))
            if self.peek() == ("sym", ",") and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            return

    def module(self):
        module = Module(self.take())
        if self.accept("#"):
            self.take("(")
            self.skip_to(")")
        if self.accept("("):
            while not self.accept(")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take(), names_only=True)
                else:
                    module.ports.append(self.take())
                self.accept(",")
        self.take(";")
        while True:
            kind, word = self.peek()
            if kind == "end":
                raise CannotRun(f"{self.source}: module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if self.interface_only:
                self.take()
                if word in ("input", "output", "inout") and self.items[self.index - 2] == ("sym", ";"):
                    self.declaration(module, word)
                continue
            if kind != "id":
                raise CannotRun(f"{self.source}: unexpected {word!r} in module {module.name}")
            self.take()
            if word in DECLARATIONS:
                self.declaration(module, word)
                self.take(";")
            elif word in SKIPPED:
                self.skip_to(";")
            elif word == "assign":
                while True:
                    target = self.expression_tokens()
                    self.take("=")
                    module.assigns.append((target, self.expression_tokens()))
                    if not self.accept(","):
                        break
                self.take(";")
            elif word == "specify":
                while self.take() != "endspecify":
                    pass
            elif kind == "id" and (self.peek()[0] == "id" or self.peek() == ("sym", "#")):
                self.instance(module, word)
            else:
                raise CannotRun(f"{self.source}: cannot read the statement starting {word!r} in module {module.name}")

    def instance(self, module, cell):
        if self.accept("#"):
            self.take("(")
            self.skip_to(")")
        while True:
            name = self.take()
            if self.peek() == ("sym", "["):
                raise CannotRun(f"{self.source}: instance arrays ({name}) are not read")
            self.take("(")
            connections = {}
            position = 0
            while not self.accept(")"):
                if self.accept("."):
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression_tokens() if self.peek() != ("sym", ")") else []
                    self.take(")")
                else:
                    connections[position] = self.expression_tokens()
                    position += 1
                self.accept(",")
            module.instances.append((cell, name, connections))
            if not self.accept(","):
                break
        self.take(";")

    def expression_tokens(self):
        start = self.index
        depth = 0
        while True:
            kind, text = self.peek()
            if kind == "end":
                raise CannotRun(f"{self.source}: unterminated expression")
            if kind == "sym" and depth == 0 and text in ",);=":
                break
            if kind == "sym" and text in "([{":
                depth += 1
            elif kind == "sym" and text in ")]}":
                depth -= 1
            self.index += 1
        return self.items[start:self.index]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    width = int(size) if size else len(bits)
    padding = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([padding] * max(0, width - len(bits)) + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    # leaf cell pins and top ports, each bit joined to its net

    def __init__(self, files, top=None, leaf_models=()):
        self.modules = {}
        for path in files:
            self.modules.update(Parser(Path(path).read_text(errors="replace"), path).modules())
        self.models = {}
        for path in leaf_models:
            parser = Parser(Path(path).read_text(errors="replace"), path, interface_only=True)
            self.models.update(parser.modules())
        used = {cell for module in self.modules.values() for cell, _, _ in module.instances}
        tops = [name for name in self.modules if name not in used]
        if top is None:
            if len(tops) != 1:
                raise CannotRun(f"cannot tell the top module among {sorted(tops)[:5]}; give --top")
            top = tops[0]
        if top not in self.modules:
            raise CannotRun(f"no module {top} in the netlist")
        self.top = top
        self.parent = {}
        self.cells = {}
        self.ports = {}
        module = self.modules[top]
        for port in module.ports:
            self.ports[port] = (module.directions.get(port), self.bits_of_name(module, "", port))
        self.flatten(module, "", [])

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        if first.startswith("1'b") and second.startswith("1'b"):
            return
        self.parent[first] = second

    @staticmethod
    def bits_of_name(module, scope, name, select=None):
        width = module.ranges.get(name)
        if select is not None:
            msb, lsb = select
            if width is None:
                raise CannotRun(f"{scope}{name} is selected but has no declared range")
            step = -1 if msb >= lsb else 1
            return [f"{scope}{name}[{index}]" for index in range(msb, lsb + step, step)]
        if width is None:
            return [f"{scope}{name}"]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{scope}{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, module, scope, items):
        position = 0

        def primary():
            nonlocal position
            kind, text = items[position]
            if kind == "num":
                position += 1
                return constant_bits(text)
            if kind == "id":
                position += 1
                if position < len(items) and items[position] == ("sym", "["):
                    position += 1
                    msb = int(items[position][1])
                    position += 1
                    lsb = msb
                    if items[position] == ("sym", ":"):
                        lsb = int(items[position + 1][1])
                        position += 2
                    if items[position] != ("sym", "]"):
                        raise CannotRun(f"cannot read the select of {text}")
                    position += 1
                    return self.bits_of_name(module, scope, text, (msb, lsb))
                return self.bits_of_name(module, scope, text)
            if items[position] == ("sym", "{"):
                position += 1
                if items[position][0] == "num" and position + 1 < len(items) and items[position + 1] == ("sym", "{"):
                    count = int(items[position][1])
                    position += 1
                    inner = primary()
                    if items[position] != ("sym", "}"):
                        raise CannotRun("cannot read a replication")
                    position += 1
                    return inner * count
                result = []
                while True:
                    result += primary()
                    if items[position] == ("sym", ","):
                        position += 1
                        continue
                    if items[position] == ("sym", "}"):
                        position += 1
                        return result
                    raise CannotRun(f"cannot read a concatenation near {items[position][1]!r}")
            raise CannotRun(f"cannot read the expression near {text!r} in {module.name}")

        result = primary()
        if position != len(items):
            raise CannotRun(f"cannot read the expression {' '.join(text for _, text in items)!r} in {module.name}")
        return result

    def connect(self, targets, sources):
        for target, source in zip(reversed(targets), reversed(sources)):
            self.join(target, source)

    def flatten(self, module, scope, stack):
        if module.name in stack:
            raise CannotRun(f"module {module.name} instantiates itself")
        for target, source in module.assigns:
            self.connect(self.bits(module, scope, target), self.bits(module, scope, source))
        for cell, name, connections in module.instances:
            path = f"{scope}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                inner = f"{path}."
                for pin, items in connections.items():
                    port = child.ports[pin] if isinstance(pin, int) else pin
                    if port not in child.ports:
                        raise CannotRun(f"{path} ({cell}) has no port {port}")
                    if items:
                        self.connect(self.bits_of_name(child, inner, port), self.bits(module, scope, items))
                self.flatten(child, inner, stack + [module.name])
                continue
            model = self.models.get(cell)
            if model is None:
                raise CannotRun(f"no model gives the pins of cell {cell} ({path})")
            pins = {}
            for pin, items in connections.items():
                port = model.ports[pin] if isinstance(pin, int) else pin
                if port not in model.directions:
                    raise CannotRun(f"{path} ({cell}) has no pin {port}")
                if not items:
                    continue
                names = self.bits_of_name(model, "", port)
                for pin_bit, net in zip(reversed(names), reversed(self.bits(module, scope, items))):
                    pins[pin_bit] = (model.directions[port], net)
            self.cells[path] = (cell, pins)

    def resolve(self):
        for path, (cell, pins) in self.cells.items():
            for pin, (direction, bit) in pins.items():
                pins[pin] = (direction, self.find(bit))
        for port, (direction, bits) in self.ports.items():
            self.ports[port] = (direction, [self.find(bit) for bit in bits])
