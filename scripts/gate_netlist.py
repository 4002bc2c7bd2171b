import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)(?:\s*(?P<escaped_bit>\[\d+\]))?
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*)(?:\s*(?P<bit>\[\d+(?::\d+)?\]))?
  | (?P<number>\d+)
  | (?P<symbol>[().,;{}\[\]:=])
""", re.VERBOSE)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.order = []
        self.parse(open(path).read())

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        position = 0
        found = []
        while True:
            while position < len(text) and text[position].isspace():
                position += 1
            if position >= len(text):
                return found
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read the netlist at: {text[position:position + 60]!r}")
            position = match.end()
            if match.group("escaped"):
                # the layout database keeps an escaped name's brackets escaped
                name = match.group("escaped")[1:].replace("[", "\\[").replace("]", "\\]")
                found.append(("net", name + (match.group("escaped_bit") or "")))
            elif match.group("constant"):
                found.append(("constant", match.group("constant")))
            elif match.group("name"):
                found.append(("net", match.group("name") + (match.group("bit") or "")))
            elif match.group("number"):
                found.append(("number", match.group("number")))
            else:
                found.append(("symbol", match.group("symbol")))

    def parse(self, text):
        statements = []
        current = []
        for token in self.tokens(text):
            current.append(token)
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
        for statement in statements:
            keyword = statement[0][1].split("[")[0]
            if keyword in ("module", "wire", "reg", "endmodule"):
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(statement)
                continue
            if keyword == "assign":
                raise ValueError("assign statements are not handled: " + " ".join(t[1] for t in statement))
            self.instance(statement)

    def declare(self, statement):
        direction, _, bits = statement[0][1].partition("[")
        width = tuple(int(value) for value in bits.rstrip("]").split(":")) if bits else None
        words = [value for kind, value in statement[1:] if kind == "net"]
        for word in words:
            name = word.split("[")[0]
            self.ports[name] = (direction, width)

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            kind, value = statement[index]
            if (kind, value) == ("symbol", "."):
                pin = statement[index + 1][1]
                index += 3
                depth = 1
                expression = []
                while depth:
                    token = statement[index]
                    if token == ("symbol", "("):
                        depth += 1
                    elif token == ("symbol", ")"):
                        depth -= 1
                        if not depth:
                            break
                    expression.append(token)
                    index += 1
                bits = [value for kind, value in expression if kind in ("net", "constant")]
                if len(bits) == 1 and "{" not in [value for _, value in expression]:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
            index += 1
        self.cells[name] = (master, pins)
        self.order.append(name)

