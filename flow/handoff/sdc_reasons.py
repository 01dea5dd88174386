import argparse
import re
import textwrap

EXCEPTIONS = {
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_case_analysis",
}
SDC_COMMANDS = EXCEPTIONS | {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_units", "set_operating_conditions", "set_wire_load_model", "set_ideal_network",
    "set_sense", "set_data_check", "group_path", "set_max_area",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
PATH_OPTIONS = {
    "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
    "-rise_through", "-fall_through",
}
# Other commands keep the comment above them where there is one.
EXPLAINED = {"set_timing_derate"}
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def words(text):
    """Top-level Tcl words, with brackets and braces kept whole."""
    found, depth, current = [], 0, ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError(f"unbalanced brackets in '{text[:80]}'")
    if current:
        found.append(current)
    return found


def objects(word, nested=None):
    """(query, name) pairs of a bracketed query, or None for a plain word."""
    if not word.startswith("["):
        return None
    inner = words(word[1:-1])
    query, pairs = inner[0], set()
    if nested is not None:
        nested.add(query)
    for part in inner[1:]:
        if part.startswith("["):
            pairs |= objects(part, nested)
        elif not part.startswith("-"):
            pairs |= {(query, name) for name in part.strip("{}").split()}
    if query.startswith("all_"):
        pairs.add((query, "*"))
    return pairs


def signature(line):
    """Command, options, objects by option and positional values of one command."""
    parts = words(line)
    command, flags, targets, values = parts[0], set(), {}, []
    option = None
    for part in parts[1:]:
        if part.startswith("-") and not NUMBER.match(part):
            flags.add(part)
            option = part if part in PATH_OPTIONS else None
            continue
        found = objects(part)
        key = option or "objects"
        if found is not None:
            targets.setdefault(key, set()).update(found)
        elif option:
            targets.setdefault(key, set()).add(("variable", part))
        else:
            values.append(part.strip("{}"))
        option = None
    return command, flags, targets, values


def glob_match(pattern, name):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def same_objects(source, written):
    if any(query == "variable" for query, name in source):
        return True
    for query, pattern in source:
        if not any(kind == query and glob_match(pattern, name) for kind, name in written):
            return False
    for kind, name in written:
        if not any(kind == query and glob_match(pattern, name) for query, pattern in source):
            return False
    return True


def matches(source, written):
    command, flags, targets, values = source
    if command != written[0] or flags != written[1] or set(targets) != set(written[2]):
        return False
    if not all(same_objects(targets[key], written[2][key]) for key in targets):
        return False
    for value, other in zip(values, written[3]):
        if value.startswith("$"):
            continue
        if NUMBER.match(value) and NUMBER.match(other):
            if float(value) != float(other):
                return False
        elif value != other:
            return False
    return len(values) == len(written[3])


def logical_lines(text):
    """(line, comments above it) for every command, continuations joined."""
    found, comments, pending = [], [], ""
    for raw in text.splitlines():
        line = raw.strip()
        if pending:
            line = pending + " " + line
            pending = ""
        if line.endswith("\\"):
            pending = line[:-1].rstrip()
            continue
        if line.startswith("#"):
            comments.append(line.lstrip("#").strip())
            continue
        if not line:
            comments = []
            continue
        trailing = ""
        if ";#" in line:
            line, trailing = [part.strip() for part in line.split(";#", 1)]
        found.append((line, comments + ([trailing] if trailing else [])))
        comments = []
    return found


def reasons(path):
    """Signatures of the exceptions of the project's constraints, each with its reason."""
    found = []
    with open(path) as channel:
        for line, comments in logical_lines(channel.read()):
            command = line.split()[0]
            if command not in EXCEPTIONS | EXPLAINED:
                continue
            # Section labels in capitals are no part of a reason.
            text = " ".join(comment for comment in comments if comment and comment != comment.upper())
            found.append((signature(line), text, line))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("written")
parser.add_argument("--source", required=True, help="the project's constraints")
parser.add_argument("--output", required=True)
parser.add_argument("--title", required=True)
args = parser.parse_args()

known = reasons(args.source)
with open(args.written) as channel:
    text = channel.read()

# PLAIN SDC
# Every command must be an SDC command and every query an SDC query, so the
# file reads without the project's Tcl.
errors = []
for line, comments in logical_lines(text):
    command = line.split()[0]
    nested = set()
    if command not in SDC_COMMANDS:
        errors.append(f"not an SDC command: {line[:100]}")
        continue
    try:
        for part in words(line)[1:]:
            objects(part, nested)
            if "$" in part and not part.startswith(("{", "[")):
                errors.append(f"Tcl variable: {line[:100]}")
    except ValueError as error:
        errors.append(str(error))
    if nested - QUERIES:
        errors.append(f"not an SDC query ({' '.join(sorted(nested - QUERIES))}): {line[:100]}")

# REASONS
output = [f"# {args.title}", ""]
explained = 0
seen = set()
first_budget = True
lines = text.splitlines()
index = 0
while index < len(lines):
    start = index
    while lines[index].rstrip().endswith("\\"):
        index += 1
    block = lines[start:index + 1]
    index += 1
    joined = " ".join(part.rstrip("\\").strip() for part in block)
    if joined.startswith(("# generated-by", "# libraries")):
        continue
    command = joined.split()[0] if joined.strip() else ""
    # The writer repeats a derate once for each corner's copy of a library.
    if command and not command.startswith("#"):
        if joined in seen:
            continue
        seen.add(joined)
    if command in EXCEPTIONS | EXPLAINED:
        written = signature(joined)
        texts = {reason for source, reason, _ in known if matches(source, written)}
        if command in EXPLAINED:
            texts.discard("")
            if len(texts) == 1:
                output += ["# " + part for part in textwrap.wrap(texts.pop(), 76)]
        elif not texts:
            errors.append(f"no matching exception in {args.source}: {joined}")
        elif "" in texts or len(texts) > 1:
            errors.append(f"no single reason in {args.source} for: {joined}")
        else:
            output += ["# " + part for part in textwrap.wrap(texts.pop(), 76)]
            explained += 1
    elif "-reference_pin" in joined and first_budget:
        output += textwrap.wrap(
            "Port budgets count from the clock arrival at the reference pin, the register nearest "
            "the mean arrival of its clock at SS and at FF on the routed design.", 76,
            initial_indent="# ", subsequent_indent="# ")
        first_budget = False
    output += block

if errors:
    for error in errors:
        print(f"sdc {args.output}: {error}")
    raise SystemExit(1)
with open(args.output, "w") as channel:
    channel.write("\n".join(output) + "\n")
print(f"sdc {args.output}: plain SDC, {explained} exceptions with their reasons")
