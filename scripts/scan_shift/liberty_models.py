#!/usr/bin/env python3
# ===========================================================================
# liberty_models.py : Verilog cell models from Liberty functions
# ===========================================================================

import argparse
import glob
import gzip
import os
import re
import sys

BRACES = re.compile(r"[{}]")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


# ---------------------------------------------------------------------------
# Cell names used by the netlists
# ---------------------------------------------------------------------------

def used_cells(netlists):
    instance = re.compile(r"^\s*\\?([A-Za-z][\w$]*)\s+\\?\S+\s*\(", re.M)
    defined = set()
    used = set()
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", text, re.M))
        used.update(instance.findall(text))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    return sorted(name for name in used - defined - keywords if "ASAP7" in name)


# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------

def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for brace in BRACES.finditer(text, opening):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:brace.start()]
    raise ValueError("unbalanced group")


def subgroups(body, kind):
    result = []
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return result
        inner = group_body(body, match.start())
        result.append((match.group(1).strip().strip('"'), inner))
        position = match.end() + len(inner)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def strip_nested(body):
    """Drop every nested group, keeping the attributes of this level."""
    out = []
    depth = 0
    last = 0
    for brace in BRACES.finditer(body):
        if depth == 0:
            out.append(body[last:brace.start()])
        depth += 1 if brace.group() == "{" else -1
        last = brace.end()
    if depth == 0:
        out.append(body[last:])
    return "".join(out)


def read_cells(liberty_files, wanted):
    cells = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = group_body(text, match.start())
    return cells


# ---------------------------------------------------------------------------
# Boolean function to Verilog
# ---------------------------------------------------------------------------

def to_verilog(function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(~%s)" % primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError("bad function %s" % function)
            value = "(%s)" % inner
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = names.get(token, token)
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    expression = disjunction()
    if peek() is not None:
        raise ValueError("bad function %s" % function)
    return expression


# ---------------------------------------------------------------------------
# Model of one cell
# ---------------------------------------------------------------------------

def cell_model(name, body):
    pins = []
    for pin, inner in subgroups(body, "pin"):
        own = strip_nested(inner)
        direction = attribute(own, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(own, "function"), attribute(own, "state_function")))

    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _, _ in pins))]
    for pin, direction, _, _ in pins:
        lines.append("  %s %s;" % (direction, pin))

    names = {}
    flops = subgroups(body, "ff")
    latches = subgroups(body, "latch")
    gate = attribute(strip_nested(body), "clock_gating_integrated_cell")

    for variables, inner in flops:
        state, inverse = [item.strip() for item in variables.split(",")]
        names[inverse] = "(~%s)" % state
        lines.append("  reg %s;" % state)
        clock = to_verilog(attribute(inner, "clocked_on"), names)
        following = to_verilog(attribute(inner, "next_state"), names)
        clear = attribute(inner, "clear")
        preset = attribute(inner, "preset")
        lines.append("  wire clocked = %s;" % clock)
        events = ["posedge clocked"]
        if clear:
            lines.append("  wire clear = %s;" % to_verilog(clear, names))
            events.append("posedge clear")
        if preset:
            lines.append("  wire preset = %s;" % to_verilog(preset, names))
            events.append("posedge preset")
        lines.append("  always @(%s)" % " or ".join(events))
        branch = "    "
        # Clear wins when both are active, as clear_preset_var1 L gives.
        if clear:
            lines.append("%sif (clear) %s <= 1'b0;" % (branch, state))
            branch = "    else "
        if preset:
            lines.append("%sif (preset) %s <= 1'b1;" % (branch, state))
            branch = "    else "
        lines.append("%s%s <= %s;" % (branch, state, following))

    for variables, inner in latches:
        state, inverse = [item.strip() for item in variables.split(",")]
        names[inverse] = "(~%s)" % state
        lines.append("  reg %s;" % state)
        enable = to_verilog(attribute(inner, "enable"), names)
        data = to_verilog(attribute(inner, "data_in"), names)
        lines.append("  always @*")
        lines.append("    if (%s) %s = %s;" % (enable, state, data))

    if gate:
        if gate != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate style %s is not modelled" % (name, gate))
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append("    if (!CLK) IQ = ENA | SE;")

    for pin, direction, function, state_function in pins:
        if direction != "output":
            continue
        source = function or state_function
        if source is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, to_verilog(source, names)))

    lines.append("endmodule")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    liberty_files = sorted(
        path for path in glob.glob(os.path.join(library, "asap7sc7p5t_*_%s_nldm_*" % options.corner))
        if "FAKE" not in path)
    if not liberty_files:
        sys.exit("no Liberty files under %s" % library)

    # Only the threshold flavours in use are read, since the files are large.
    wanted = used_cells(options.netlists)
    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    used_flavours = {flavours.get(name.rsplit("_", 1)[-1]) for name in wanted}
    liberty_files = [path for path in liberty_files
                     if any("_%s_" % flavour in os.path.basename(path) for flavour in used_flavours if flavour)]
    cells = read_cells(liberty_files, set(wanted))
    models = []
    missing = []
    for name in wanted:
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif PHYSICAL_ONLY.match(name):
            models.append("module %s ();\nendmodule" % name)
        else:
            missing.append(name)
    if missing:
        sys.exit("no Liberty cell for: %s" % " ".join(missing))

    with open(options.output, "w") as handle:
        handle.write("// Generated by liberty_models.py from the %s Liberty files\n\n" % options.corner)
        handle.write("\n\n".join(models) + "\n")
    print("%d cell models written to %s" % (len(models), options.output))


if __name__ == "__main__":
    main()
