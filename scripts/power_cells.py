#!/usr/bin/env python3
# Zero-delay Verilog models of the standard cells in a netlist, built from the kit's Liberty at run time
import argparse
import re
import sys


def read_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    tokens = re.finditer(r'"(?:[^"\\]|\\.)*"|[{};]|[^{};"]+', text)
    root = {"head": "library", "attrs": {}, "groups": []}
    stack = [root]
    pending = ""
    for match in tokens:
        token = match.group(0)
        if token == "{":
            group = {"head": pending.strip(), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = ""
        elif token == "}":
            stack.pop()
            pending = ""
        elif token == ";":
            statement = pending.strip()
            pending = ""
            if ":" in statement:
                key, value = statement.split(":", 1)
                stack[-1]["attrs"][key.strip()] = value.strip().strip('"')
        else:
            pending += token
    return root["groups"][0]


def group_name(group):
    match = re.match(r"(\w+)\s*\((.*)\)", group["head"], re.S)
    if not match:
        return None, None
    return match.group(1), match.group(2).strip().strip('"')


# Liberty boolean expressions: ' and ! invert, * & or a space is and, + | is or, ^ is exclusive or
def verilog_expression(expression, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(expression)
            result = "(" + inner + ")"
        elif token == "!":
            result = "~" + primary()
        elif token in ("0", "1"):
            result = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            result = names.get(token, token)
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            result = "~" + result
        return result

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
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return result


def cell_model(cell):
    _, name = group_name(cell)
    pins = []
    state = None
    for group in cell["groups"]:
        kind, label = group_name(group)
        if kind == "pin":
            direction = group["attrs"].get("direction")
            if direction in ("input", "output"):
                pins.append((label, direction, group["attrs"]))
        elif kind in ("ff", "latch"):
            state = (kind, [part.strip() for part in label.split(",")], group["attrs"])
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    for pin, direction, _ in pins:
        lines.append("  %s %s;" % (direction, pin))
    names = {}
    gating = cell["attrs"].get("clock_gating_integrated_cell")
    if gating:
        # The enable is latched while the clock is low; a precontrol cell ors its test input in ahead of the latch.
        clock = [pin for pin, _, attrs in pins if attrs.get("clock_gate_clock_pin") == "true"][0]
        enables = [pin for pin, _, attrs in pins
                   if attrs.get("clock_gate_enable_pin") == "true" or attrs.get("clock_gate_test_pin") == "true"]
        output = [pin for pin, _, attrs in pins if attrs.get("clock_gate_out_pin") == "true"][0]
        lines.append("  reg enable_latched = 1'b0;")
        lines.append("  always @* if (!%s) enable_latched = %s;" % (clock, " | ".join(enables)))
        lines.append("  assign %s = %s & enable_latched;" % (output, clock))
        lines.append("endmodule")
        return "\n".join(lines)
    if state:
        kind, variables, attrs = state
        lines.append("  reg %s = 1'b0;" % variables[0])
        for index, variable in enumerate(variables):
            names[variable] = variables[0] if index == 0 else "(~%s)" % variables[0]
        clear = verilog_expression(attrs["clear"], {}) if "clear" in attrs else None
        preset = verilog_expression(attrs["preset"], {}) if "preset" in attrs else None
        if kind == "ff":
            clock = attrs["clocked_on"]
            data = verilog_expression(attrs["next_state"], {})
            events = ["posedge " + clock if re.fullmatch(r"\w+", clock) else "negedge " + clock.strip("!'")]
            for control in (clear, preset):
                if control:
                    match = re.fullmatch(r"~?(\w+)", control)
                    events.append(("negedge " if control.startswith("~") else "posedge ") + match.group(1))
            body = "  always @(%s)" % " or ".join(events)
            conditions = []
            if clear:
                conditions.append((clear, "1'b0"))
            if preset:
                conditions.append((preset, "1'b1"))
            statement = ""
            for condition, value in conditions:
                statement += "if (%s) %s <= %s; else " % (condition, variables[0], value)
            lines.append(body + " " + statement + "%s <= %s;" % (variables[0], data))
        else:
            enable = verilog_expression(attrs["enable"], {})
            data = verilog_expression(attrs["data_in"], {})
            statement = "if (%s) %s = 1'b0; else " % (clear, variables[0]) if clear else ""
            lines.append("  always @* %sif (%s) %s = %s;" % (statement, enable, variables[0], data))
    for pin, direction, attrs in pins:
        if direction != "output":
            continue
        function = attrs.get("function")
        if function is None:
            raise ValueError("%s/%s has no function" % (name, pin))
        if "three_state" in attrs:
            enable = verilog_expression(attrs["three_state"], names)
            lines.append("  assign %s = %s ? 1'bz : %s;" % (pin, enable, verilog_expression(function, names)))
        else:
            lines.append("  assign %s = %s;" % (pin, verilog_expression(function, names)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = read_groups(open(arguments.liberty).read())
    cells = {group_name(group)[1]: group for group in library["groups"] if group_name(group)[0] == "cell"}
    used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", open(arguments.netlist).read(), re.M)))
    missing = [name for name in used if name not in cells]
    if missing:
        sys.exit("power_cells: no Liberty cell for %s" % " ".join(missing))

    models = ["// generated by scripts/power_cells.py from %s" % arguments.liberty]
    for name in used:
        cell = cells[name]
        outputs = [group for group in cell["groups"] if group_name(group)[0] == "pin"
                   and group["attrs"].get("direction") == "output"]
        if not outputs:
            pins = [group_name(group)[1] for group in cell["groups"] if group_name(group)[0] == "pin"]
            models.append("module %s (%s);\n%sendmodule" % (
                name, ", ".join(pins), "".join("  input %s;\n" % pin for pin in pins)))
            continue
        models.append(cell_model(cell))
    open(arguments.output, "w").write("\n\n".join(models) + "\n")
    print("power_cells: %d cell models" % len(used))


if __name__ == "__main__":
    main()
