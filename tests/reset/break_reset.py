# Makes a deliberately broken copy of an RTL file, in which one register keeps its old value in reset.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of an RTL file with one register's reset taken out.")
    parser.add_argument("rtl")
    parser.add_argument("register")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.rtl) as source:
        lines = source.read().splitlines(keepends=True)

    # The first assignment of the register within a few lines of a reset test becomes "register <= register",
    # which keeps the file legal whatever the branch looks like.
    assignment = re.compile(r"^(\s*)" + re.escape(args.register) + r"(\s*)<=\s*[^;]+;")
    reset_line = None
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n", line):
            reset_line = number
        match = assignment.match(line)
        if match and reset_line is not None and number - reset_line <= 12:
            lines[number] = assignment.sub(rf"\g<1>{args.register}\g<2><= {args.register};", line, count=1)
            with open(args.out, "w") as out:
                out.writelines(lines)
            print(f"break reset: {args.rtl} line {number + 1}: {line.strip()} -> {lines[number].strip()}")
            return
    sys.exit(f"break reset: no reset assignment of {args.register} found in {args.rtl}")


if __name__ == "__main__":
    main()
