"""usage: state_port.py IN.v OUT.v NAME REG [REG ...]"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    src, out, name, regs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(src).read()
    head = re.search(r"^module\s+(\w+)", text, re.M)
    if not head:
        sys.exit(f"state_port: {src}: no module")
    width = 0
    for reg in regs:
        decl = re.search(r"^\s*reg\s*(\[(\d+):(\d+)\])?\s*" + re.escape(reg) + r"\s*;", text, re.M)
        if not decl:
            sys.exit(f"state_port: {src}: no declaration 'reg ... {reg};'")
        width += (int(decl.group(2)) - int(decl.group(3)) + 1) if decl.group(1) else 1
    # End of port list
    end = re.compile(r"\n\);\n").search(text, head.end())
    first_assign = re.compile(r"^    assign ", re.M).search(text, head.end())
    if not end or not first_assign:
        sys.exit(f"state_port: {src}: no end of the port list or no assign statement")
    text = (text[:end.start()] + f",\n    output wire [{width - 1}:0] st" + text[end.start():first_assign.start()]
            + f"    assign st = {{{', '.join(regs)}}};\n" + text[first_assign.start():])
    text = text[:head.start()] + f"module {name}" + text[head.end():]
    lines = text.split("\n")
    kept = [line for line in lines if not re.match(r"^\s*always @\(posedge clk\) assert \(.*;\s*$", line)]
    dropped = len(lines) - len(kept)
    if any(re.search(r"\bassert\b", line) and not line.lstrip().startswith("//") for line in kept):
        sys.exit(f"state_port: {src}: an assertion that is not a one-line statement")
    text = "\n".join(kept)
    with open(out, "w") as f:
        f.write(text)
    print(f"state_port: {out}: module {name}, st of {width} bits = {{{', '.join(regs)}}}, {dropped} assertions left out")


if __name__ == "__main__":
    main()
