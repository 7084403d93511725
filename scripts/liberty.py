"""Cell kinds and pins read from Liberty, for the project's netlist checks."""
import re

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")

# Groups whose attributes are kept; all others are only counted for depth.
KEPT = {"cell", "pin", "bus", "ff", "latch"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin -> direction
        self.functions = {}       # output pin -> function text
        self.clock_pins = set()
        self.sequential = None    # "ff", "latch" or None
        self.state = {}           # attributes of the ff or latch group
        self.clock_gate = None    # {"clock": pin, "enables": [pins], "output": pin}
        self.gate_roles = {}      # pin -> clock_gate_*_pin role

    @property
    def macro(self):
        return self.sequential is None and self.clock_gate is None and bool(self.clock_pins)

    def expression_pins(self, text):
        return [token for token in NAME.findall(text or "") if token in self.pins]

    def data_pins(self):
        """Pins that a register or latch samples."""
        key = {"ff": "next_state", "latch": "data_in"}.get(self.sequential)
        return sorted(set(self.expression_pins(self.state.get(key)))) if key else []

    def clock_pin(self):
        key = "clocked_on" if self.sequential == "ff" else "enable"
        pins = self.expression_pins(self.state.get(key))
        return pins[0] if len(pins) == 1 else None

    def asynchronous_pins(self):
        """Pin -> the level at which it clears or presets the register."""
        levels = {}
        for key in ("clear", "preset"):
            text = (self.state.get(key) or "").replace(" ", "")
            if not text:
                continue
            match = re.fullmatch(r"(!?)(\w+)('?)", text)
            if not match or match.group(2) not in self.pins:
                raise ValueError(f"{self.name}: {key} '{text}' is not a single pin")
            inverted = bool(match.group(1)) != bool(match.group(3))
            levels[match.group(2)] = 0 if inverted else 1
        return levels

    def constant(self, pin):
        """0 or 1 for a tie output, else None."""
        text = (self.functions.get(pin) or "").strip()
        return int(text) if text in ("0", "1") else None

    def buffer_input(self, pin):
        """The input that a buffer or inverter output follows, else None."""
        inputs = [name for name, direction in self.pins.items() if direction == "input"]
        text = re.sub(r"[\s()]", "", self.functions.get(pin) or "")
        if len(inputs) != 1 or self.sequential or self.clock_gate:
            return None
        return inputs[0] if text in (inputs[0], "!" + inputs[0], inputs[0] + "'") else None


def read(paths):
    """Cells of every file, by name; a later file may not redefine a cell."""
    cells = {}
    for path in paths:
        for cell in read_file(path):
            if cell.name in cells:
                raise ValueError(f"{path}: cell {cell.name} is defined twice")
            cells[cell.name] = cell
    return cells


def read_file(path):
    cells = []
    stack = []
    cell = None
    pin_names = []
    with open(path) as stream:
        pending = ""
        for raw in stream:
            line = pending + raw.split("//")[0].rstrip("\n")
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            line = re.sub(r"/\*.*?\*/", "", line)
            bare = re.sub(r'"[^"]*"', '""', line)
            match = GROUP.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells.append(cell)
                elif cell is not None and kind == "pin" and stack[-2] == "cell":
                    pin_names = [name.strip().strip('"') for name in argument.split(",")]
                elif cell is not None and kind == "bus" and stack[-2] == "cell":
                    pin_names = [argument]
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell.sequential = kind
                continue
            opens = bare.count("{")
            closes = bare.count("}")
            if opens or closes:
                for _ in range(opens):
                    stack.append("")
                for _ in range(closes):
                    if not stack:
                        raise ValueError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                continue
            match = SIMPLE.match(line)
            if not match or cell is None or not stack or stack[-1] not in KEPT:
                continue
            key, value = match.group(1), match.group(2).strip().strip('"')
            where = stack[-1] if len(stack) in (2, 3) else None
            if where in ("pin", "bus"):
                for name in pin_names:
                    if key == "direction":
                        cell.pins[name] = value
                    elif key == "function":
                        cell.functions[name] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(name)
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        cell.gate_roles[name] = key
            elif where in ("ff", "latch"):
                cell.state[key] = value
            elif where == "cell" and key == "clock_gating_integrated_cell":
                cell.clock_gate = {}
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    for cell in cells:
        if cell.clock_gate is not None:
            roles = {role: pin for pin, role in cell.gate_roles.items()}
            cell.clock_gate = {
                "clock": roles.get("clock_gate_clock_pin"),
                "output": roles.get("clock_gate_out_pin"),
                "enables": [pin for pin, role in cell.gate_roles.items()
                            if role in ("clock_gate_enable_pin", "clock_gate_test_pin")],
            }
            if not cell.clock_gate["clock"] or not cell.clock_gate["output"]:
                raise ValueError(f"{path}: clock gate {cell.name} lacks its clock or output pin")
    return cells
