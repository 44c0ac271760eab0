# Structural Verilog netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:=]")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One module of a netlist, in the shape that the chain tracer reads:
    nets with their (instance, pin) and ('PIN', port) connections."""

    def __init__(self, path, module=None):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"{self.path} is missing")
        tokens = TOKEN.findall(strip_comments(self.path.read_text(errors="replace")))
        self.name = ""
        self.ports = []
        self.widths = {}
        self.pins = {}
        self.components = {}
        self.inst_pins = {}
        self.nets = {}
        self.constants = []
        self.alias = {}
        self._read(tokens, module)

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _read(self, tokens, module):
        position = 0
        while position < len(tokens):
            if tokens[position] == "module" and (module is None or plain(tokens[position + 1]) == module):
                self.name = plain(tokens[position + 1])
                self._module(tokens, position + 2)
                return
            position += 1
        raise NetlistError(f"no module {module or ''} in {self.path}".replace("  ", " "))

    def _module(self, tokens, position):
        statement = []
        connections = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "endmodule":
                break
            if token != ";":
                statement.append(token)
                continue
            if not statement:
                continue
            key = statement[0]
            if key in ("input", "output", "inout"):
                self._declare(statement)
            elif key == "assign":
                equal = statement.index("=")
                left = self._expression(statement[1:equal])
                right = self._expression(statement[equal + 1:])
                for a, b in zip(left, right):
                    if a and b and not b.startswith("'"):
                        self.alias[self._find(a)] = self._find(b)
            elif key == "wire" and len(statement) > 5 and statement[1] == "[":
                for name in statement[5:]:
                    if name != ",":
                        self.widths.setdefault(plain(name), (int(statement[2]), int(statement[4])))
            elif key in ("wire", "supply0", "supply1", "tri") or statement[0] == "(":
                pass
            elif len(statement) > 2 and statement[2] == "(":
                connections.extend(self._instance(statement))
            statement = []

        # join every connection on its net, aliases resolved
        for inst, pin, net in connections:
            if net is None:
                continue
            net = self._find(net)
            self.nets.setdefault(net, []).append((inst, pin))
            self.inst_pins.setdefault(inst, {})[pin] = net
        for port, entry in self.pins.items():
            entry["net"] = self._find(port)
            self.nets.setdefault(entry["net"], []).append(("PIN", port))

    def _declare(self, statement):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[statement[0]]
        words = [word for word in statement[1:] if word not in ("wire", "logic", "reg")]
        low = high = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for name in (plain(word) for word in words if word != ","):
            self.ports.append(name)
            if high is None:
                self.widths[name] = None
                self.pins[name] = {"direction": direction, "use": "SIGNAL"}
            else:
                self.widths[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.pins[f"{name}[{bit}]"] = {"direction": direction, "use": "SIGNAL"}

    def _expression(self, words):
        """Bits of an expression, most significant first: net names, or None for a constant."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    bits.extend(self._expression(part))
                    part = []
                else:
                    part.append(word)
            bits.extend(self._expression(part))
            return bits
        if "'" in words[0]:
            width = int(words[0].split("'")[0])
            return [None] * width
        name = plain(words[0])
        if len(words) >= 4 and words[1] == "[":
            if len(words) >= 6 and words[3] == ":":
                high, low = int(words[2]), int(words[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{words[2]}]"]
        width = self.widths.get(name)
        if width is not None:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _instance(self, statement):
        master, inst = plain(statement[0]), plain(statement[1])
        self.components[inst] = {"master": master}
        found = []
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = plain(statement[position + 1])
            depth = 0
            start = position + 3
            end = start
            while end < len(statement):
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self._expression(statement[start:end])
            if len(bits) == 1:
                found.append((inst, pin, bits[0]))
            else:
                for index, net in enumerate(bits):
                    found.append((inst, f"{pin}[{len(bits) - 1 - index}]", net))
            position = end + 1
        return found
