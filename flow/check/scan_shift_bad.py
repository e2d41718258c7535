import re
import sys

netlist, record, output = sys.argv[1:4]

chains = {}
with open(record) as stream:
    for line in stream:
        if not line.startswith("#"):
            fields = line.split()
            chains.setdefault(int(fields[0]), []).append(re.sub(r"\\(.)", r"\1", fields[3]))
with open(netlist) as stream:
    text = stream.read()


def scan_input(name):
    """Span of the SI connection of one flop in the netlist text."""
    found = re.search(r"(?:\\" + re.escape(name) + r" |\b" + re.escape(name) + r")\s*\(", text)
    if not found:
        sys.exit(f"scan_shift_bad: {name} not in {netlist}")
    connection = re.compile(r"\.SI\(([^()]*)\)").search(text, found.end())
    return connection.start(1), connection.end(1)


# Chain 1 is cut in the middle: the flop there takes a constant.
middle = chains[1][len(chains[1]) // 2]
start, end = scan_input(middle)
text = text[:start] + "1'b0" + text[end:]
print(f"chain 1 cut at {middle}")

# Chain 2 skips its middle flop: the next flop takes the same scan input, so the chain
# loses one flop and one inversion.
order = chains[2]
skipped, taken = order[len(order) // 2], order[len(order) // 2 + 1]
start, end = scan_input(skipped)
net = text[start:end]
start, end = scan_input(taken)
text = text[:start] + net + text[end:]
print(f"chain 2 skips {skipped}: {taken} takes {net.strip()}")

with open(output, "w") as stream:
    stream.write(text)
