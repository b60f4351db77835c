"""usage: est_release.py PREFIX OUT.v IN.v [IN.v ...]"""
import re
import sys

ASSERT = re.compile(r"^\s*always @\(posedge clk\) assert \(.*;\s*$")
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|[A-Za-z_][A-Za-z0-9_$]*|.', re.S)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    prefix, out, srcs = sys.argv[1], sys.argv[2], sys.argv[3:]
    texts = []
    names = set()
    dropped = 0
    for src in srcs:
        text = open(src).read()
        found = re.findall(r"^module\s+(\w+)", text, re.M)
        if not found:
            sys.exit(f"est_release: {src}: no module")
        for name in found:
            if name in names:
                sys.exit(f"est_release: module {name} declared twice")
            names.add(name)
        lines = text.split("\n")
        kept = [line for line in lines if not ASSERT.match(line)]
        dropped += len(lines) - len(kept)
        if any(re.search(r"\bassert\b", line) and not line.lstrip().startswith("//") for line in kept):
            sys.exit(f"est_release: {src}: an assertion that is not a one-line statement")
        texts.append("\n".join(kept))
    count = 0
    with open(out, "w") as f:
        for text in texts:
            parts = []
            for tok in TOKEN.findall(text):
                if tok in names:
                    parts.append(prefix + tok)
                    count += 1
                else:
                    parts.append(tok)
            f.write("".join(parts))
            f.write("\n")
    print(f"est_release: {out}: {len(names)} modules renamed {prefix}*, {count} names replaced, {dropped} assertions left out")


if __name__ == "__main__":
    main()
