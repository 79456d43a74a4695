import argparse
import re
import sys

# A flat gate-level netlist as written by OpenROAD: one module, cells connected by name.
TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.DOTALL,
)
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1",
                "tri", "assign"}

# Cells that pass a scan path on unchanged or inverted: input A, output Y.
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
SCAN_CELL = re.compile(r"^SDF")


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            sys.exit(f"scan_flush_fault: cannot read the netlist at character {position}: "
                     f"{text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def net_name(expression):
    """Name of a single net, or None for a constant, a concatenation or an empty connection."""
    if len(expression) == 1 and expression[0][0] in ("escaped", "name"):
        return expression[0][1].lstrip("\\")
    if (len(expression) == 4 and expression[0][0] in ("escaped", "name") and expression[1][1] == "["
            and expression[2][0] == "number" and expression[3][1] == "]"):
        base = expression[0][1].lstrip("\\")
        return f"{base}[{expression[2][1]}]"
    return None


def parse(tokens):
    """Instances as (master, name, {pin: (net, start, end)}) and assign statements as pairs of nets."""
    instances = []
    aliases = []
    modules = 0
    index = 0
    while index < len(tokens):
        kind, value, _, _ = tokens[index]
        end = index
        while end < len(tokens) and tokens[end][1] != ";" and tokens[end][1] != "endmodule":
            end += 1
        statement = tokens[index:end]
        index = end + 1
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword == "module":
            modules += 1
            continue
        if keyword == "assign":
            equals = [i for i, token in enumerate(statement) if token[1] == "="]
            if len(equals) == 1:
                left = net_name(statement[1:equals[0]])
                right = net_name(statement[equals[0] + 1:])
                if left is not None and right is not None:
                    aliases.append((left, right))
            continue
        if keyword in DECLARATIONS or statement[0][0] not in ("name", "escaped"):
            continue
        if len(statement) < 3 or statement[2][1] != "(":
            sys.exit(f"scan_flush_fault: unexpected statement starting with {keyword} {statement[1][1]}")
        master = keyword
        name = statement[1][1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position][1] == ".":
                pin = statement[position + 1][1]
                depth = 0
                start = position + 2
                cursor = start
                while True:
                    if statement[cursor][1] == "(":
                        depth += 1
                    elif statement[cursor][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                expression = statement[start + 1:cursor]
                net = net_name(expression)
                if net is not None:
                    pins[pin] = (net, expression[0][2], expression[-1][3])
                position = cursor + 1
            else:
                position += 1
        instances.append((master, name, pins))
    if modules != 1:
        sys.exit(f"scan_flush_fault: {modules} modules in the netlist, one flat module expected")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(
        description="Copy a gate-level netlist with one scan chain broken: one flip-flop's SI takes its "
                    "predecessor's scan input, so the chain skips the predecessor.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    instances, aliases = parse(tokenize(text))

    # LOADS
    loads = {}
    for instance in instances:
        master, _, pins = instance
        for pin, (net, _, _) in pins.items():
            if (SCAN_CELL.match(master) and pin == "SI") or (PASS_CELL.match(master) and pin == "A"):
                loads.setdefault(net, []).append((instance, pin))
    followers = {}
    for left, right in aliases:
        followers.setdefault(right, []).append(left)

    # WALK
    # From scan_in to the next scan flip-flop through buffers, inverters and assigns, then on from its QN.
    net = f"scan_in[{arguments.chain}]"
    chain = []
    visited = set()
    while True:
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            frontier.extend(followers.get(current, []))
            for instance, pin in loads.get(current, []):
                master, _, pins = instance
                if pin == "SI":
                    found.append(instance)
                elif "Y" in pins:
                    frontier.append(pins["Y"][0])
        if not found:
            break
        if len(found) > 1:
            names = ", ".join(instance[1] for instance in found)
            sys.exit(f"scan_flush_fault: chain {arguments.chain} forks after {net} into {names}")
        chain.append(found[0])
        if "QN" not in found[0][2]:
            sys.exit(f"scan_flush_fault: {found[0][1]} has no QN net")
        net = found[0][2]["QN"][0]
    if len(chain) < 3:
        sys.exit(f"scan_flush_fault: chain {arguments.chain} has {len(chain)} flip-flops from scan_in, "
                 "too few to break")

    # BREAK
    # The middle flip-flop takes the net on its predecessor's SI, which drops the predecessor.
    position = len(chain) // 2
    skipped = chain[position - 1]
    target = chain[position]
    skipped_net, skipped_start, skipped_end = skipped[2]["SI"]
    _, start, end = target[2]["SI"]
    replacement = text[skipped_start:skipped_end]
    # an escaped identifier ends at white space
    if replacement.startswith("\\"):
        replacement += " "
    broken = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as out:
        out.write(broken)
    print(f"chain {arguments.chain}: {len(chain)} flip-flops from scan_in; "
          f"{target[1]} (stage {position + 1}) now takes {skipped_net} on SI and skips {skipped[1]} "
          f"(stage {position}), so the chain is {len(chain) - 1} long")


if __name__ == "__main__":
    main()
