# Makes a deliberately bad parasitics file: a copy of a good SPEF without the D_NET of one net that has loads.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--skip", type=int, default=1000, help="D_NETs with loads to pass before the one dropped")
    arguments = parser.parse_args()

    names = {}
    dropped = None
    passed = 0
    held = []
    with open(arguments.good) as good, open(arguments.bad, "w") as bad:
        for line in good:
            if held:
                held.append(line)
                if line.startswith("*END"):
                    text = "".join(held)
                    loads = len(re.findall(r"^\*[IP] \S+ I\b", text, re.MULTILINE))
                    if dropped is None and loads > 0 and passed == arguments.skip:
                        dropped = held[0].split()[1]
                    else:
                        passed += loads > 0
                        bad.write(text)
                    held = []
                continue
            if line.startswith("*D_NET"):
                held = [line]
                continue
            match = re.match(r"^(\*\d+) (\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
            bad.write(line)
    if dropped is None:
        sys.exit("no D_NET with loads to drop")
    print(f"{arguments.bad}: D_NET of {names.get(dropped, dropped)} left out")


if __name__ == "__main__":
    main()
