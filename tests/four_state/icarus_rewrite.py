"""Rewrite of slice sources for Icarus Verilog."""

import re
import sys

# Icarus 13 rejects an assignment to a struct member of an array element whose
# index is not constant. Loops over the two banks are copied out once per bank,
# and a write indexed by one bit becomes a choice between elements 0 and 1.
LOOP = re.compile(r"^[ \t]*for \(int (?P<var>\w+) = 0; (?P=var) < (?P<count>\d+); (?P=var)\+\+\) begin[ \t]*\n", re.M)
TOKEN = re.compile(r"\b(begin|end)\b")
INDEXED = re.compile(r"^(?P<indent>[ \t]*)(?P<name>\w+)\[(?P<index>\w+\[\d+\])\]\.(?P<member>\w+) (?P<op><?=) (?P<value>[^;]+);$", re.M)


def loop_end(text, start):
    depth = 1
    for match in TOKEN.finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            line = text.rindex("\n", 0, match.start()) + 1
            return line, text.index("\n", match.end()) + 1
    raise SystemExit(f"rewrite: unbalanced loop at offset {start}")


def unroll(text):
    count = 0
    position = 0
    while True:
        match = LOOP.search(text, position)
        if not match:
            return text, count
        body_end, after = loop_end(text, match.end())
        body = text[match.end():body_end]
        var = match.group("var")
        if not re.search(rf"\[{var}\]\.\w+", body):
            position = match.end()
            continue
        copies = []
        for index in range(int(match.group("count"))):
            copy = re.sub(rf"\b{var}\[0\]", f"1'b{index & 1}", body)
            copies.append(re.sub(rf"\b{var}\b", str(index), copy))
        text = text[:match.start()] + "".join(copies) + text[after:]
        count += 1
        position = match.start()


# An unknown index writes neither element, as the original statement does.
def split_write(match):
    indent, name, index, member, op, value = match.group("indent", "name", "index", "member", "op", "value")
    return (f"{indent}if ({index} === 1'b1) {name}[1].{member} {op} {value}; "
            f"else if ({index} === 1'b0) {name}[0].{member} {op} {value};")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text, loops = unroll(handle.read())
    text, writes = INDEXED.subn(split_write, text)
    if loops + writes == 0:
        raise SystemExit(f"rewrite: nothing to rewrite in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"four-state: {source} rewritten for Icarus, {loops} loops unrolled, {writes} indexed writes split")


if __name__ == "__main__":
    main()
