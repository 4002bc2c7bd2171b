#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not components:
        sys.exit(f"{arguments.source}: no COMPONENTS section")
    entries = re.findall(r"^ +- .*?;\n", components.group(2), re.M | re.S)
    removed = {re.match(r" +- (\S+) (\S+)", entry).group(1) for entry in entries
               if re.match(r" +- \S+ (\S+)", entry).group(1) == arguments.master}
    if not removed:
        sys.exit(f"{arguments.source}: no instance of {arguments.master}")
    kept = [entry for entry in entries if re.match(r" +- (\S+)", entry).group(1) not in removed]
    text = text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n" \
        + text[components.end():]

    # connections to the removed instances
    pattern = re.compile(r" \( (" + "|".join(re.escape(name) for name in sorted(removed)) + r") \S+ \)")
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", text, re.M | re.S)
    section, count = pattern.subn("", nets.group(0))
    text = text[:nets.start()] + section + text[nets.end():]

    open(arguments.output, "w").write(text)
    print(f"{arguments.output}: {len(removed)} instances of {arguments.master} and {count} of their connections removed")


if __name__ == "__main__":
    main()
