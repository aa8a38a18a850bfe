import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.!\[\]\-+*]+|[{}();:,]|\\\n|\S')


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        blocks[name] = text[match.end():position - 1]
    return blocks


# a group is (kind, arguments, attributes, children); only the first value of an attribute is kept
def parse_group(text):
    tokens = [t for t in TOKEN.findall(text) if t != "\\\n"]
    root = ("cell", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            stack[-1][2].setdefault(token, value)
            index += 3
            while index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
                while index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", text):
        raise ValueError(f"unsupported liberty function '{function}'")
    return re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(~])", " & ", text)


def model(name, cell):
    _, _, attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    ports = [(pin[1][0], pin[2]["direction"]) for pin in pins if pin[2].get("direction") in ("input", "output")]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {'input' if direction == 'input' else 'output'} wire {pin}" for pin, direction in ports))
    lines.append(");")

    for kind, arguments, group, _ in children:
        if kind == "ff":
            state, inverse = arguments[0], arguments[1]
            clock = expression(group["clocked_on"])
            lines.append(f"  reg {state} = 1'b0;")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @(posedge ({clock})) {state} <= {expression(group['next_state'])};")
        elif kind == "latch":
            state, inverse = arguments[0], arguments[1]
            lines.append(f"  reg {state} = 1'b0;")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @* if ({expression(group['enable'])}) {state} = {expression(group['data_in'])};")

    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: unsupported clock gate {gating}")
        role = {key: pin[1][0] for pin in pins for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                              "clock_gate_test_pin", "clock_gate_out_pin")
                if pin[2].get(key) == "true"}
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        lines.append("  reg IQ = 1'b0;")
        lines.append(f"  always @* if (!{clock}) IQ = {enable};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & IQ;")
        return "\n".join(lines + ["endmodule", ""])

    for pin, direction in ports:
        if direction != "output":
            continue
        function = next(p[2].get("function") for p in pins if p[1][0] == pin)
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def write_models(libraries, cells, path):
    found = {}
    for library in libraries:
        missing = set(cells) - set(found)
        if not missing:
            break
        text = read_text(library)
        for name, block in cell_blocks(text, missing).items():
            found[name] = model(name, parse_group(block))
    absent = sorted(set(cells) - set(found))
    if absent:
        raise ValueError(f"no liberty model for {', '.join(absent)}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ps/1ps\n\n")
        for name in sorted(found):
            handle.write(found[name] + "\n")
