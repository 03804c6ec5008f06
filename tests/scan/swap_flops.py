import re
import sys

INSTANCE = re.compile(r"^ (SDFH\w+) (\S+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
    by_scan_input = {pins["SI"].strip(): (match, pins) for match, pins in flops}

    # The first flop whose QN feeds another flop's SI. Once swapped, the first flop reads its own QN and leaves
    # the chain, which becomes one flop shorter.
    for first, first_pins in flops:
        second = by_scan_input.get(first_pins["QN"].strip())
        if second is not None and second[0] is not first:
            break
    else:
        sys.exit(f"{source}: no two flops in a row on a chain")
    second, second_pins = second

    edits = []
    for match, pins, new_input in ((first, first_pins, second_pins["SI"]), (second, second_pins, first_pins["SI"])):
        block = match.group(0).replace(f".SI({pins['SI']})", f".SI({new_input})")
        edits.append((match.start(), match.end(), block))
    for start, end, block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]

    open(target, "w").write(text)
    print(f"swapped SI of {first.group(2)} and {second.group(2)}")


if __name__ == "__main__":
    main()
