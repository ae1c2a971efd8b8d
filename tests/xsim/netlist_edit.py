import re

# Escaped identifiers run to the next white space, so they are matched whole
# before any bracket or semicolon inside them can be read as syntax.
TOKEN = re.compile(r'\\\S+|"(?:\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|;|[^\\";/()]+|.', re.S)
LEADING = re.compile(r'(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*', re.S)
INSTANCE = re.compile(r'([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
MODULE = re.compile(r'^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)', re.M)
PIN = re.compile(r'\.\s*([A-Za-z_]\w*)\s*$')
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


def statements(text):
    """Spans of the statements of a netlist, each up to and including its semicolon."""
    start = 0
    for match in TOKEN.finditer(text):
        if match.group() == ";":
            yield start, match.end()
            start = match.end()
    if start < len(text):
        yield start, len(text)


def instance_of(statement):
    """Cell name, instance name and the offset of the body of an instance statement, else None."""
    body = LEADING.match(statement).end()
    match = INSTANCE.match(statement, body)
    if not match or match.group(1) in KEYWORDS:
        return None
    return match.group(1), match.group(2), body


def connections(statement, body):
    """Pin name, start and end of the expression of every named connection."""
    result = []
    depth = 0
    waiting = None
    pin = None
    start = 0
    for match in TOKEN.finditer(statement, body):
        token = match.group()
        if token == "(":
            depth += 1
            if depth == 2 and waiting:
                pin = waiting
                start = match.end()
            waiting = None
        elif token == ")":
            if depth == 2 and pin:
                result.append((pin, start, match.start()))
                pin = None
            depth -= 1
            if depth == 0:
                break
        elif depth == 1:
            found = PIN.search(token)
            waiting = found.group(1) if found else None
    return result


def module_names(text):
    return [name.strip() for name in MODULE.findall(text)]


def net_key(expression):
    """A connection's net in one spelling: escaped names lose their closing space."""
    return re.sub(r"\s+", "", expression)


def read_cell_outputs(model_files):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                           match.group(2), re.M):
                pins.update(name.strip() for name in declaration.group(1).split(","))
            # An output pad drives its pad pin, which the model declares inout.
            if match.group(1).startswith("sg13g2_IOPadOut"):
                pins.add("pad")
            outputs[match.group(1)] = pins
    return outputs
