#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SIZE_ERROR = re.compile(r"^(\S+):(\d+): error: A reference to a net or variable \(`(\w+)'\) is not allowed in a constant expression")
CAST_ERROR = re.compile(r"^(\S+):(\d+): error: This assignment requires an explicit cast")
ANY_ERROR = re.compile(r"^(\S+):(\d+): (error|sorry: (?!constant selects))")


class CannotAdapt(Exception):
    pass


def split_top(text, separator):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise CannotAdapt(f"unbalanced brackets after: {text[start:start + 60]!r}")


# NAMED ASSIGNMENT PATTERNS
def packed_structs(texts):
    structs = []
    for text in texts:
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
            fields = re.findall(r"\s*([^;]*?)\s*\b(\w+)\s*;", match.group(1))
            struct = [(name, kind) for kind, name in fields]
            if struct not in structs:
                structs.append(struct)
    return structs


def sized(value, kind):
    if re.fullmatch(r"\w+", kind) and kind not in ("logic", "bit", "reg"):
        return f"{kind}'({value})"
    match = re.fullmatch(r"(logic|bit|reg)\s*((\[[^\]:]+:[^\]]+\]\s*)*)", kind)
    if not match:
        raise CannotAdapt(f"cannot size a field of type {kind!r}")
    ranges = re.findall(r"\[([^\]:]+):([^\]]+)\]", match.group(2))
    width = " * ".join(f"(({high}) - ({low}) + 1)" for high, low in ranges) or "1"
    return f"({width})'({value})"


def named_patterns(text, structs):
    # Icarus has no named assignment patterns, and positional ones fail inside a conditional. A
    # packed struct is the concatenation of its fields, each cast to the field's own width.
    out, position = "", 0
    while True:
        start = text.find("'{", position)
        if start < 0:
            return out + text[position:]
        end = closing(text, start + 1)
        body = text[start + 2:end]
        items = [re.match(r"\s*(\w+)\s*:(?!:)(.*)$", item, re.S) for item in split_top(body, ",")]
        if not all(items) or any(item.group(1) == "default" for item in items):
            out += text[position:end + 1]
            position = end + 1
            continue
        values = {item.group(1): item.group(2).strip() for item in items}
        owners = [fields for fields in structs if sorted(field for field, _ in fields) == sorted(values)]
        if len(owners) != 1:
            raise CannotAdapt(f"no single packed struct has the fields {sorted(values)}")
        concatenation = "{" + ", ".join(sized(values[name], kind) for name, kind in owners[0]) + "}"
        out += text[position:start] + concatenation + "\n" * (body.count("\n") - concatenation.count("\n"))
        position = end + 1


# VARIABLE SELECTS ON PACKED ARRAYS
# Selects of two or more indices with one of the variables in an index other than the last.
def selects(line, variables):
    pattern = re.compile(r"\b(" + "|".join(sorted(variables)) + r")\b")
    found = []
    for match in re.finditer(r"(?<![\w.$'])([A-Za-z_][\w.]*)\s*\[", line):
        indices, end = [], match.end() - 1
        while end < len(line) and line[end] == "[":
            close = closing(line, end)
            indices.append(line[end + 1:close])
            end = close + 1
            while end < len(line) and line[end] == " " and end + 1 < len(line) and line[end + 1] == "[":
                end += 1
        if len(indices) >= 2 and any(pattern.search(index) for index in indices[:-1]):
            if any(":" in index for index in indices):
                raise CannotAdapt(f"part-select in {line.strip()!r}")
            found.append((match.start(), end, match.group(1), indices))
    return found


def flat_select(name, indices):
    strides = [f"$bits({name}{'[0]' * depth})" for depth in range(1, len(indices) + 1)]
    offset = " + ".join(f"(({index}) - $low({name}, {dimension + 1})) * {stride}"
                        for dimension, (index, stride) in enumerate(zip(indices, strides)))
    return strides[-1], f"({offset})"


def rewrite_selects(line, variables):
    # Icarus takes a variable index only in the last packed dimension, so a select with an earlier
    # variable index becomes a shift of the whole vector, and a write becomes a masked update.
    found = selects(line, variables)
    if not found:
        raise CannotAdapt(f"no select on {', '.join(sorted(variables))} in {line.strip()!r}")
    for start, end, name, indices in reversed(found):
        width, offset = flat_select(name, indices)
        before, after = line[:start], line[end:]
        assignment = re.match(r"\s*(\|=|=(?!=)|<=)", after)
        statement_start = re.search(r"(^\s*|\bbegin\s*|\belse\s*|;\s*)$", before)
        if assignment and statement_start:
            operator = assignment.group(1)
            if operator == "<=":
                raise CannotAdapt(f"nonblocking write to an element of {name}: {line.strip()!r}")
            stop = after.index(";", assignment.end())
            value = after[assignment.end():stop].strip()
            full = f"$bits({name})"
            mask = f"({full}'({{{width}{{1'b1}}}}) << {offset})"
            update = f"(({full}'({width}'({value})) << {offset}) & {mask})"
            kept = name if operator == "|=" else f"({name} & ~{mask})"
            line = f"{before}{name} = {kept} | {update}{after[stop:]}"
        else:
            line = f"{before}{width}'({name} >> {offset}){after}"
    return line


# ENUM CASTS
def add_cast(text_lines, number):
    line = text_lines[number - 1]
    match = re.match(r"(\s*)(\w+)(\s*<?=\s*)(.*);(.*)$", line)
    if not match:
        raise CannotAdapt(f"cannot cast {line.strip()!r}")
    declaration = re.search(rf"^\s*(\w+)\s+{match.group(2)}\s*;", "\n".join(text_lines), re.M)
    if not declaration:
        raise CannotAdapt(f"no declaration of {match.group(2)}")
    text_lines[number - 1] = f"{match.group(1)}{match.group(2)}{match.group(3)}{declaration.group(1)}'({match.group(4)});{match.group(5)}"


# KIT CELLS
def cell_models(rtl_texts, folder):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, CELL_MODELS)
    names = sorted({name for text in rtl_texts for name in re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", text)})
    if not names:
        return None
    with open(path) as handle:
        library = handle.read()
    parts, primitives = [], set()
    for name in names:
        module = re.search(rf"^module {name} \(.*?^endmodule", library, re.S | re.M)
        if not module:
            raise CannotAdapt(f"{name} is not in {path}")
        parts.append(module.group(0))
        primitives |= set(re.findall(r"^\s*(altos_\w+)\s*\(", module.group(0), re.M))
    for name in sorted(primitives):
        primitive = re.search(rf"^primitive {name} \(.*?^endprimitive", library, re.S | re.M)
        if not primitive:
            raise CannotAdapt(f"primitive {name} is not in {path}")
        parts.insert(0, primitive.group(0))
    target = os.path.join(folder, "kit_cells.v")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n\n".join(parts) + "\n")
    return target


# MAIN
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_icarus_rtl.py REPOSITORY FOLDER")
    repository, folder = (os.path.abspath(arg) for arg in sys.argv[1:])
    with open(os.path.join(repository, "design.json")) as handle:
        design = json.load(handle)

    sources = {}
    for name in design["files"]:
        with open(os.path.join(repository, name)) as handle:
            sources[name] = handle.read()
    models = [os.path.join(repository, "macros", f"{name}.sv") for name in design.get("macros", [])]
    structs = packed_structs(sources.values())
    copies = {}
    for name, text in sources.items():
        copies[name] = os.path.join(folder, name)
        os.makedirs(os.path.dirname(copies[name]), exist_ok=True)
        with open(copies[name], "w") as handle:
            handle.write(named_patterns(text, structs))
    cells = cell_models(sources.values(), folder)

    file_list = [copies[name] for name in design["files"]] + models + ([cells] if cells else [])
    with open(os.path.join(folder, "design.f"), "w") as handle:
        handle.write("\n".join(file_list) + "\n")

    # Elaborate, rewrite the lines that Icarus refuses, and repeat.
    by_path = {path: name for name, path in copies.items()}
    for _ in range(8):
        result = subprocess.run(["iverilog", "-g2012", "-s", design["top"], "-o", os.path.join(folder, "design.vvp"),
                                 "-c", os.path.join(folder, "design.f")], capture_output=True, text=True)
        log = result.stdout + result.stderr
        if result.returncode == 0:
            return
        edits = {}
        for line in log.splitlines():
            size = SIZE_ERROR.match(line)
            cast = CAST_ERROR.match(line)
            if size and size.group(1) in by_path:
                edits.setdefault((size.group(1), int(size.group(2))), set()).add(("select", size.group(3)))
            elif cast and cast.group(1) in by_path:
                edits.setdefault((cast.group(1), int(cast.group(2))), set()).add(("cast", None))
        if not edits:
            problems = [line for line in log.splitlines() if ANY_ERROR.match(line)] or log.splitlines()[-5:]
            raise CannotAdapt("Icarus refuses the design:\n" + "\n".join(problems[:20]))
        for path in sorted({path for path, _ in edits}):
            with open(path) as handle:
                lines = handle.read().split("\n")
            for (edit_path, number), kinds in sorted(edits.items()):
                if edit_path != path:
                    continue
                variables = {variable for kind, variable in kinds if kind == "select"}
                if variables:
                    lines[number - 1] = rewrite_selects(lines[number - 1], variables)
                if ("cast", None) in kinds:
                    add_cast(lines, number)
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
    raise CannotAdapt("Icarus still refuses the design after 8 rounds of rewrites")


if __name__ == "__main__":
    try:
        main()
    except (CannotAdapt, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"cannot prepare the RTL for Icarus: {error}", file=sys.stderr)
        sys.exit(2)
