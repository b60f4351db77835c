"""usage: rfetch_wfetch_state_port.py IN.v OUT.v NAME PORT [REG ...]"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    src, out, name, port, regs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    text = open(src).read()
    head = re.search(r"^module\s+(\w+)", text, re.M)
    if not head:
        sys.exit(f"state_port: {src}: no module")
    if regs:
        if re.search(r"\b" + re.escape(port) + r"\b", text):
            sys.exit(f"state_port: {src}: the name {port} is taken")
        width = 0
        for reg in regs:
            decl = re.search(r"^\s*reg\s*(\[(\d+):(\d+)\])?\s*" + re.escape(reg) + r"\s*;", text, re.M)
            if not decl:
                sys.exit(f"state_port: {src}: no declaration 'reg ... {reg};'")
            width += (int(decl.group(2)) - int(decl.group(3)) + 1) if decl.group(1) else 1
        end = re.compile(r"\n\);\n").search(text, head.end())
        tail = text.rfind("\nendmodule")
        if not end or tail < 0:
            sys.exit(f"state_port: {src}: no end of the port list or no endmodule")
        text = (text[:end.start()] + f",\n    output wire [{width - 1}:0] {port}" + text[end.start():tail]
                + f"\n    assign {port} = {{{', '.join(regs)}}};\n" + text[tail:])
    text = text[:head.start()] + f"module {name}" + text[head.end():]
    lines = text.split("\n")
    kept = [line for line in lines if not re.match(r"^\s*always @\(posedge clk\) assert \(.*;\s*$", line)]
    dropped = len(lines) - len(kept)
    if any(re.search(r"\bassert\b", line) and not line.lstrip().startswith("//") for line in kept):
        sys.exit(f"state_port: {src}: an assertion that is not a one-line statement")
    with open(out, "w") as f:
        f.write("\n".join(kept))
    print(f"state_port: {out}: module {name}, {port} = {{{', '.join(regs)}}}, {dropped} assertions left out")


if __name__ == "__main__":
    main()
