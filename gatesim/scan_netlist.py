import os
import re

KIT_MODELS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
SRAM_MODEL = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;\[\]:]|\S")


ASSIGN = "assign"   # an assign statement, kept as a buffer from its right side to its left


class NetlistError(Exception):
    pass


def pin_directions(paths):
    """Pin directions of every cell module in the given model files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = kind
            directions[name] = pins
    if not directions:
        raise NetlistError(f"no cell models read from {paths}")
    return directions


def net_key(token):
    return token.strip()


class Netlist:
    """A flat gate netlist as OpenROAD writes it: one module, cell instances, no assigns."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}        # instance -> cell name
        self.pins = {}         # instance -> {pin: [net, ...]}
        self.drivers = {}      # net -> (instance, pin) or ("port", name)
        self.loads = {}        # net -> [(instance, pin), ...]
        self.ports = {}        # port bit -> direction
        with open(path) as handle:
            text = handle.read()
        self._parse(text)
        self._connect(directions)

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        if "module" not in tokens:
            raise NetlistError(f"{self.path}: no module")
        position = tokens.index("module")
        statements = []
        current = []
        for token in tokens[position:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        modules = sum(1 for statement in statements if statement and statement[0] == "module")
        if modules != 1:
            raise NetlistError(f"{self.path}: {modules} modules, expected one flat module")

        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                self._declare_ports(head, statement[1:])
                continue
            if head == "assign":
                if len(statement) != 4 or statement[2] != "=":
                    raise NetlistError(f"{self.path}: unparsed assign: {' '.join(statement)}")
                name = f"assign {len(self.cells)}"
                self.cells[name] = ASSIGN
                self.pins[name] = {"A": [net_key(statement[3])], "X": [net_key(statement[1])]}
                continue
            if head == "endmodule" or len(statement) < 3 or statement[2] != "(":
                raise NetlistError(f"{self.path}: unparsed statement: {' '.join(statement[:12])}")
            self._instance(statement)

    def _declare_ports(self, kind, rest):
        width = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            if width is None:
                self.ports[net_key(token)] = kind
            else:
                low, high = sorted(width)
                for bit in range(low, high + 1):
                    self.ports[f"{token}[{bit}]"] = kind

    def _instance(self, statement):
        cell, name = statement[0], net_key(statement[1])
        pins = {}
        index = 3
        while index < len(statement):
            token = statement[index]
            if token == ".":
                pin = statement[index + 1]
                if statement[index + 2] != "(":
                    raise NetlistError(f"{self.path}: bad pin {pin} on {name}")
                depth = 1
                index += 3
                nets = []
                while depth > 0:
                    token = statement[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(net_key(token))
                    index += 1
                pins[pin] = nets
            else:
                index += 1
        if name in self.cells:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.cells[name] = cell
        self.pins[name] = pins

    def _connect(self, directions):
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        directions = dict(directions, **{ASSIGN: {"A": "input", "X": "output"}})
        for name, cell in self.cells.items():
            if cell not in directions:
                raise NetlistError(f"{self.path}: no model for cell {cell} ({name})")
            for pin, nets in self.pins[name].items():
                kind = directions[cell].get(pin)
                if kind is None:
                    raise NetlistError(f"{self.path}: cell {cell} has no pin {pin} ({name})")
                for net in nets:
                    if kind == "output":
                        if net in self.drivers:
                            raise NetlistError(f"{self.path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# CELL KINDS
def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_buffer(cell):
    return cell == ASSIGN or re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_tie(cell):
    return cell.startswith("sg13g2_tie")


def hierarchical(name):
    """The name of an instance as a testbench reaches it below the design."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name.lstrip("\\") + " "
