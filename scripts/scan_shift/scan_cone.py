#!/usr/bin/env python3
# ===========================================================================
# scan_cone.py : keep only the scan path and clock cone of a netlist
# ===========================================================================

import argparse
import re
import sys

# Pins not followed backwards: functional data of scan flops and the
# functional enable of clock gates. In shift their value must not matter, so
# leaving them undriven makes the check stricter, never looser.
CUT_PINS = [(re.compile(r"^SDF"), {"D"}), (re.compile(r"^ICG"), {"ENA"})]
MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "fakeram_256x128": {"rd_out"}}

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


# ---------------------------------------------------------------------------
# Parsing
# ---------------------------------------------------------------------------

def clean(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


class Module:
    def __init__(self, name, header, body):
        self.name = name
        self.header = header
        self.widths = {}
        self.directions = {}
        self.declarations = []
        self.assigns = []
        self.instances = []
        for statement in split_statements(body):
            self.add(statement)

    def add(self, statement):
        stripped = statement.strip()
        if not stripped:
            return
        keyword = stripped.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            self.declarations.append(stripped)
            match = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", stripped, re.S)
            names = [name_of(item) for item in re.findall(IDENTIFIER, match.group(4) + " ")]
            for name in names:
                if match.group(2) is not None:
                    self.widths[name] = (int(match.group(2)), int(match.group(3)))
                if keyword in ("input", "output", "inout"):
                    self.directions[name] = keyword
            return
        if keyword == "assign":
            left, right = stripped[len("assign"):].split("=", 1)
            self.assigns.append((stripped, left, right))
            return
        match = re.match(r"(%s)\s*(?:#\s*\(.*?\)\s*)?(%s)\s*\((.*)\)\s*$" % (IDENTIFIER, IDENTIFIER), stripped + " ", re.S)
        if not match:
            raise ValueError("%s: cannot read statement: %s" % (self.name, stripped[:120]))
        pins = {}
        for pin, expression in re.findall(r"\.\s*(%s)\s*\(([^()]*)\)" % IDENTIFIER, match.group(3)):
            pins[name_of(pin)] = expression
        self.instances.append((stripped, name_of(match.group(1)), name_of(match.group(2)), pins))

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for item in split_top(inner):
                result += self.bits(item)
            return result
        if re.match(r"^\d*'[sS]?[bBhHdDoO]", expression) or re.match(r"^\d+$", expression):
            width = int(expression.split("'")[0]) if "'" in expression and expression.split("'")[0] else 1
            return [None] * width
        if expression.startswith("\\"):
            parts = expression.split(None, 1)
            name, select = parts[0][1:], (parts[1] if len(parts) > 1 else "")
        else:
            split = re.match(r"^([A-Za-z_][\w$]*)\s*(.*)$", expression)
            if not split:
                raise ValueError("%s: cannot read expression %s" % (self.name, expression))
            name, select = split.group(1), split.group(2)
        match = re.match(r"^(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", select.strip())
        if not match:
            raise ValueError("%s: cannot read expression %s" % (self.name, expression))
        if match.group(1) is not None:
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) is not None else high
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits(port)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    statements.append("".join(current))
    return statements


def split_top(text):
    items = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    items.append("".join(current))
    return [item for item in items if item.strip()]


def read_modules(paths):
    modules = {}
    pattern = re.compile(r"\bmodule\s+(%s)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b" % IDENTIFIER, re.S)
    for path in paths:
        with open(path) as handle:
            text = clean(handle.read())
        for match in pattern.finditer(text):
            name = name_of(match.group(1))
            modules[name] = Module(name, match.group(2) or "", match.group(3))
    return modules


def read_cell_directions(path):
    directions = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                current = directions.setdefault(match.group(1), set())
                continue
            match = re.match(r"^\s*output\s+(\w+)\s*;", line)
            if match and current is not None:
                current.add(match.group(1))
    return directions


# ---------------------------------------------------------------------------
# Cone
# ---------------------------------------------------------------------------

class Cone:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.kept = {name: set() for name in modules}
        self.memo = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for index, (_, master, _, pins) in enumerate(module.instances):
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    if child.directions.get(pin) != "output":
                        continue
                    for position, bit in enumerate(module.bits(expression)):
                        if bit is not None:
                            drivers.setdefault(bit, []).append(("child", index, pin, position))
                continue
            outputs = self.cell_outputs.get(master, MACRO_OUTPUTS.get(master))
            if outputs is None:
                raise ValueError("%s: no model for %s" % (module.name, master))
            for pin in outputs:
                for bit in module.bits(pins.get(pin, "")):
                    if bit is not None:
                        drivers.setdefault(bit, []).append(("cell", index, pin, 0))
        for number, (_, left, right) in enumerate(module.assigns):
            targets = module.bits(left)
            sources = module.bits(right)
            if len(sources) != len(targets):
                sources = [bit for bit in sources if bit] or [None]
                pairs = [(target, source) for target in targets for source in sources]
            else:
                pairs = list(zip(targets, sources))
            for target, source in pairs:
                if target is not None:
                    drivers.setdefault(target, []).append(("assign", number, source, 0))
        self.drivers[module.name] = drivers
        return drivers

    def inputs_of(self, module_name, start_bits):
        """Input port bits of a module behind the given bits, keeping cells."""
        key = (module_name, tuple(sorted(start_bits)))
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        kept = self.kept[module_name]
        seen = set()
        reached = set()
        pending = list(start_bits)
        while pending:
            bit = pending.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            base = bit.split("[", 1)[0]
            if module.directions.get(base) == "input":
                reached.add(bit)
            for kind, index, pin, position in drivers.get(bit, []):
                if kind == "assign":
                    pending.append(pin)
                    continue
                kept.add(index)
                _, master, _, pins = module.instances[index]
                if kind == "child":
                    child = self.modules[master]
                    child_bit = child.port_bits(pin)[position]
                    for child_input in self.inputs_of(master, [child_bit]):
                        port = child_input.split("[", 1)[0]
                        offset = child.port_bits(port).index(child_input)
                        pending.append(module.bits(pins.get(port, ""))[offset]
                                       if pins.get(port, "").strip() else None)
                    continue
                cut = set()
                for pattern, names in CUT_PINS:
                    if pattern.match(master):
                        cut = names
                outputs = self.cell_outputs.get(master, MACRO_OUTPUTS.get(master, set()))
                for other, expression in pins.items():
                    if other not in outputs and other not in cut:
                        pending.extend(module.bits(expression))
        self.memo[key] = reached
        return reached


# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------

def write(modules, cone, top, path):
    used = set()
    order = [top]
    while order:
        name = order.pop()
        if name in used:
            continue
        used.add(name)
        for index in cone.kept[name]:
            master = modules[name].instances[index][1]
            if master in modules:
                order.append(master)
    count = 0
    with open(path, "w") as handle:
        for name in sorted(used):
            module = modules[name]
            escaped = "\\%s " % name if not re.match(r"^[A-Za-z_][\w$]*$", name) else name
            handle.write("module %s %s;\n" % (escaped, module.header))
            for statement in module.declarations:
                handle.write("  %s ;\n" % statement)
            for statement, _, _ in module.assigns:
                handle.write("  %s ;\n" % statement)
            for index in sorted(cone.kept[name]):
                handle.write("  %s ;\n" % module.instances[index][0])
                count += 1
            handle.write("endmodule\n\n")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.netlists)
    if options.top not in modules:
        sys.exit("module %s not found" % options.top)
    cone = Cone(modules, read_cell_directions(options.cells))
    top = modules[options.top]
    roots = top.port_bits("test_scan_out")
    cone.inputs_of(options.top, roots)
    total = sum(len(module.instances) for module in modules.values())
    kept = write(modules, cone, options.top, options.output)
    print("%d of %d instances on the scan and clock paths" % (kept, total))


if __name__ == "__main__":
    main()
