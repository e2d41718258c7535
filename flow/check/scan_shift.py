import argparse
import os
import random
import re
import subprocess
import sys

TILES = 8
MARGIN = 1024                                  # pattern bits beyond the longest chain
WINDOW = 512                                   # fewest bits compared for one delay
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
MODELS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
          "SIMPLE_RVT_TT_201020")
PHYSICAL = "empty"                             # taps, fillers and decaps, without ports

# Verilator evaluates the sequential tables of the platform models without nonblocking
# semantics, so a flop behind a clock buffer or gate takes its neighbour's new value.
# The run-time copy of the models replaces those tables with these.
PRIMITIVES = """module mtr_sim_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module mtr_sim_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule

module mtr_sim_latch (output reg q, input v, clk, d);
  always @(clk or d) if (clk) q <= d;
endmodule
"""

failures = 0


def result(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}", flush=True)
    if not ok:
        failures += 1


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                        # bit name to direction
        self.ranges = {}                       # bus name to (msb, lsb)
        self.instances = {}                    # name to (master, {pin bit: net bit})
        self.assigns = {}                      # net bit to the net bit that drives it


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise ValueError(f"{path}: '{token}' expected, '{found}' found near token {position}")

    def reference():
        """One net expression as a list of bit names, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        name = net_name(token)
        if tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                take()
                low = int(take())
                expect("]")
                high = int(index)
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{index}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        expect("module")
        module = Module(net_name(take()))
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    span = (high, low)
                while True:
                    name = net_name(take())
                    bits = [name]
                    if span:
                        module.ranges[name] = span
                        step = -1 if span[0] >= span[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                    if word != "wire":
                        for bit in bits:
                            module.ports[bit] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.update(zip(left, right))
            else:
                master = net_name(word)
                name = net_name(take())
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    bits = [] if tokens[position] == ")" else reference()
                    expect(")")
                    pins[pin] = bits
                    if tokens[position] == ",":
                        take()
                expect(")")
                expect(";")
                module.instances[name] = (master, pins)
        modules[module.name] = module
    return modules


def pin_bits(pins, ranges):
    """Instance connections by pin bit, with bus pins split by the master's port ranges."""
    connections = {}
    for pin, bits in pins.items():
        if pin in ranges:
            high, low = ranges[pin]
            step = -1 if high >= low else 1
            names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
            if len(names) != len(bits):
                raise ValueError(f"pin {pin} has {len(bits)} bits connected, {len(names)} expected")
            connections.update(zip(names, bits))
        elif len(bits) == 1:
            connections[pin] = bits[0]
    return connections


def read_cell_outputs(platform):
    """Output pins of every platform cell, from its Verilog model."""
    outputs = {}
    for model in MODELS:
        with open(f"{platform}/verilog/stdcell/asap7sc7p5t_{model}.v") as stream:
            cell = None
            for line in stream:
                found = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
                if found:
                    cell = found.group(1)
                    outputs[cell] = set()
                found = re.match(r"\s*output\s+([\w\s,]+);", line)
                if found and cell:
                    outputs[cell] |= {pin.strip() for pin in found.group(1).split(",")}
    return outputs


def cell_kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


class Level:
    """Scan structure of one netlist module: every scan sink and the source behind it."""

    def __init__(self, module, cell_outputs, blocks):
        self.module = module
        self.drivers = {}
        self.connections = {}
        self.masters = {}
        for name, (master, pins) in module.instances.items():
            ranges = blocks[master].ranges if master in blocks else {}
            bits = pin_bits(pins, ranges)
            self.connections[name] = bits
            self.masters[name] = master
            if master in blocks:
                outputs = {pin for pin, direction in blocks[master].ports.items() if direction == "output"}
            else:
                outputs = cell_outputs.get(cell_kind(master), set())
            for pin, net in bits.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)

    def source(self, net):
        """Where a net comes from through buffers and inverters, and its inversion."""
        inverted = 0
        for _ in range(10000):
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if self.module.ports.get(net) == "input":
                return ("port", net), inverted
            if net not in self.drivers:
                return ("undriven", net), inverted
            name, pin = self.drivers[net]
            kind = cell_kind(self.masters[name])
            if re.match(r"(BUF|HB)", kind):
                net = self.connections[name].get("A")
                continue
            if re.match(r"(INV|CKINV)", kind):
                inverted ^= 1
                net = self.connections[name].get("A")
                continue
            if kind.startswith("SDFH") and pin == "QN":
                return ("flop", name), inverted ^ 1
            return ("pin", name, pin), inverted
        return ("loop", net), inverted

    def followers(self, sinks):
        """The scan sinks that each source feeds."""
        fed = {}
        for sink, net in sinks:
            origin, inverted = self.source(net)
            fed.setdefault(origin, []).append((sink, inverted))
        return fed


def flop_sinks(level):
    sinks = []
    for name, master in level.masters.items():
        if cell_kind(master).startswith("SDFH"):
            sinks.append((("flop", name), level.connections[name].get("SI")))
    return sinks


def check_flops(item, level, record):
    """Every flop of the level is a scan flop on exactly one recorded chain."""
    sequential = [name for name, master in level.masters.items()
                  if re.match(r"(DFF|SDF|DHL|DLL)", cell_kind(master))]
    plain = [name for name in sequential if not cell_kind(level.masters[name]).startswith("SDFH")]
    recorded = [name for entries in record.values() for name, _ in entries]
    unrecorded = set(sequential) - set(recorded) - set(plain)
    faults = []
    if plain:
        faults.append(f"{len(plain)} without scan, such as {plain[0]}")
    if unrecorded:
        faults.append(f"{len(unrecorded)} on no recorded chain, such as {sorted(unrecorded)[0]}")
    if len(set(recorded)) != len(recorded):
        faults.append(f"{len(recorded) - len(set(recorded))} recorded twice")
    result(item, not faults, "; ".join(faults) or f"{len(sequential)} scan flops, each on one recorded chain")


def walk(level, fed, start, stop):
    """Follow one segment from its start until a sink outside the flops, or a fault."""
    order = []
    polarity = 0
    origin = start
    while True:
        sinks = fed.get(origin, [])
        if len(sinks) != 1:
            place = order[-1][0] if order else "its start"
            reason = "ends" if not sinks else f"branches to {len(sinks)} sinks"
            return order, None, polarity, f"breaks after {place} ({len(order)} flops): {reason}"
        sink, inverted = sinks[0]
        polarity ^= inverted
        if sink[0] != "flop":
            return order, sink, polarity, None
        order.append((sink[1], polarity))
        if len(order) > stop:
            return order, None, polarity, f"passes {len(order)} flops, {stop} at most expected"
        origin = sink


def compare(order, record):
    """The first difference between a traced segment and its record, or None."""
    for index, ((name, polarity), (expected, inverted)) in enumerate(zip(order, record)):
        if name != expected:
            return f"position {index} is {name} in the netlist, {expected} in the record"
        if polarity != inverted:
            return f"position {index} ({name}) inverted {polarity} in the netlist, {inverted} in the record"
    if len(order) != len(record):
        return f"{len(order)} flops in the netlist, {len(record)} in the record"
    return None


def segment_polarity(record):
    """Polarity of a segment's output from its record. The record lists flops only: the
    stitch ends an odd segment with an inverter and an even one with a buffer."""
    return (record[-1][1] + 1 + len(record) % 2) % 2


# RECORD

def read_record(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]) or fields[2] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, position, inverted = (int(field) for field in fields[:3])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise ValueError(f"{path}:{number}: position {position} after {len(entries)} flops")
            entries.append((re.sub(r"\\(.)", r"\1", fields[3]), inverted))
    return chains


# STRUCTURE AGAINST RECORD

def expected_chains(tile_record, top_record):
    """Length and output polarity of every chain at both levels, from the records alone. A
    core chain of the top is the same chain of the eight tiles followed by its own segment."""
    expected = {"tile": {}, "top": {}}
    for chain, entries in tile_record.items():
        expected["tile"][chain] = (len(entries), segment_polarity(entries))
    for chain, entries in top_record.items():
        length, polarity = len(entries), segment_polarity(entries)
        if chain < 4:
            if chain not in tile_record:
                continue
            length += TILES * len(tile_record[chain])
            polarity ^= TILES * segment_polarity(tile_record[chain]) % 2
        expected["top"][chain] = (length, polarity)
    return expected


def check_tile(modules, cell_outputs, record):
    level = Level(modules["mtr_tile"], cell_outputs, modules)
    sinks = flop_sinks(level)
    sinks += [(("port", port), port) for port in level.module.ports if port.startswith("scan_out[")]
    fed = level.followers(sinks)
    check_flops("tile flops", level, record)
    for chain in range(4):
        item = f"tile chain {chain} record"
        entries = record.get(chain)
        if not entries:
            result(item, False, "chain missing from the record")
            continue
        order, end, polarity, fault = walk(level, fed, ("port", f"scan_in[{chain}]"), len(sinks))
        fault = fault or compare(order, entries)
        if not fault and end != ("port", f"scan_out[{chain}]"):
            fault = f"ends on {end}"
        if not fault and polarity != segment_polarity(entries):
            fault = f"scan_out inverted {polarity}, {segment_polarity(entries)} expected from the record"
        result(item, not fault, fault or f"{len(order)} flops match the netlist, scan_out inverted {polarity}")


def check_top(modules, cell_outputs, record, tile_record):
    level = Level(modules["mtr_top"], cell_outputs, modules)
    tiles = [f"u_tile{index}" for index in range(TILES)]
    sinks = flop_sinks(level)
    sinks += [(("port", port), port) for port in level.module.ports if port.startswith("scan_out[")]
    for tile in tiles:
        if tile not in level.connections:
            result("top netlist", False, f"{tile} missing")
            return
        for pin, net in level.connections[tile].items():
            if pin.startswith("scan_in["):
                sinks.append((("pin", tile, pin), net))
    fed = level.followers(sinks)
    check_flops("top flops", level, record)

    for chain in range(5):
        item = f"top chain {chain} record"
        entries = record.get(chain)
        if not entries:
            result(item, False, "chain missing from the record")
            continue
        order, end, polarity, fault = walk(level, fed, ("port", f"scan_in[{chain}]"), len(sinks))
        length = 0
        segments = []

        # Core chains run through the tiles in order, chain c to chain c, with plain links,
        # and then through the top's own segment.
        if chain < 4 and not fault:
            tile_entries = tile_record.get(chain)
            if not tile_entries:
                fault = "tile chain missing from the tile record"
            elif order:
                fault = f"{len(order)} flops ahead of u_tile0 scan_in[{chain}]"
            for tile in tiles:
                if fault:
                    break
                if end != ("pin", tile, f"scan_in[{chain}]"):
                    fault = f"reaches {end} where {tile} scan_in[{chain}] is expected"
                    break
                polarity ^= segment_polarity(tile_entries)
                length += len(tile_entries)
                segments.append(f"{tile} {len(tile_entries)}")
                order, end, link_polarity, fault = walk(level, fed, ("pin", tile, f"scan_out[{chain}]"),
                                                        len(sinks))
                if not fault and tile != tiles[-1] and order:
                    fault = f"{len(order)} flops between {tile} and the next tile"
                if not fault and tile == tiles[-1] and link_polarity != segment_polarity(entries):
                    fault = (f"top segment output inverted {link_polarity}, "
                             f"{segment_polarity(entries)} expected from the record")
                polarity ^= link_polarity
        elif not fault and polarity != segment_polarity(entries):
            fault = f"top segment output inverted {polarity}, {segment_polarity(entries)} expected from the record"

        # The last walk holds the top's segment.
        fault = fault or compare(order, entries)
        length += len(entries)
        segments.append(f"top {len(entries)}")
        if not fault and end != ("port", f"scan_out[{chain}]"):
            fault = f"ends on {end}"
        result(item, not fault, fault or f"{' + '.join(segments)} = {length} flops, scan_out inverted {polarity}")


# SIMULATION

def write_models(platform, folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for model in MODELS + (PHYSICAL,):
        name = model if model == PHYSICAL else f"asap7sc7p5t_{model}"
        with open(f"{platform}/verilog/stdcell/{name}.v") as stream:
            text = stream.read()
        for table in ("altos_dff_err", "altos_dff", "altos_latch"):
            text = re.sub(rf"^(\s*){table} \(", rf"\1mtr_sim_{table[6:]} {table[6:]} (", text, flags=re.M)
        for flavour in ("R", "L", "SL"):
            path = f"{folder}/{model}_{flavour}.v"
            with open(path, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(path)
    path = f"{folder}/primitives.v"
    with open(path, "w") as stream:
        stream.write(PRIMITIVES)
    return files + [path]


def build(sources, defines, folder, jobs):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--top-module", "mtr_scan_tb",
               "-j", str(jobs), "-Mdir", f"{folder}/obj"] + defines + sources
    log = open(f"{folder}/verilator.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)


def shift(name, expected, folder, timeout):
    """Run one level's bench and compare every scan_out with the delayed pattern."""
    chains = 5 if name == "top" else 4
    if not expected:
        result(f"{name} shift", False, "no chain in the record")
        return
    cycles = max(length for length, _ in expected.values()) + MARGIN
    generator = random.Random(chains)
    pattern = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
    with open(f"{folder}/pattern.txt", "w") as stream:
        stream.write("\n".join(pattern) + "\n")

    command = [f"{folder}/obj/Vmtr_scan_tb", f"+pattern={folder}/pattern.txt",
               f"+output={folder}/scan_out.txt", f"+cycles={cycles}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        result(f"{name} shift", False, f"no end within {timeout} s")
        return
    with open(f"{folder}/simulation.log", "w") as stream:
        stream.write(run.stdout + run.stderr)
    if run.returncode or "SCAN BENCH DONE" not in run.stdout:
        result(f"{name} shift", False, f"bench stopped (exit {run.returncode}), see {folder}/simulation.log")
        return
    with open(f"{folder}/scan_out.txt") as stream:
        seen = [line.strip() for line in stream]
    if len(seen) != cycles + 1 or any(len(line) != chains or set(line) - set("01") for line in seen):
        result(f"{name} shift", False, f"scan_out record of {len(seen)} lines unparsed or unknown bits")
        return
    result(f"{name} shift", True, f"{cycles} cycles at 10 ns with scan_en 1 and resets inactive")

    # The bit applied before rising edge n must reach scan_out after exactly the chain's
    # length of edges, and no other delay may fit.
    for chain in range(chains):
        item = f"{name} chain {chain} shift"
        if chain not in expected:
            result(item, False, "chain missing from the record")
            continue
        length, polarity = expected[chain]
        column = chains - 1 - chain
        applied = "".join(line[column] for line in pattern)
        output = "".join(line[column] for line in seen)
        inverse = applied.translate(str.maketrans("01", "10"))
        fits = [(delay, sense) for delay in range(len(output) - WINDOW)
                for sense, bits in ((0, applied), (1, inverse)) if output[delay:] == bits[:len(output) - delay]]
        if fits == [(length, polarity)]:
            result(item, True, f"length {length}, inverted {polarity}, as recorded")
        elif fits:
            found = ", ".join(f"length {delay} inverted {sense}" for delay, sense in fits)
            result(item, False, f"{found}; length {length} inverted {polarity} expected")
        else:
            tail = output[-WINDOW:]
            state = f"constant {tail[0]}" if len(set(tail)) == 1 else "not the pattern at any delay"
            result(item, False, f"scan_out {state}; length {length} inverted {polarity} expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/mtr_tile/6_final.v")
    parser.add_argument("--top-netlist", default="build/mtr_top/6_final.v")
    parser.add_argument("--tile-record", default="build/mtr_tile/scan_chains.txt")
    parser.add_argument("--top-record", default="build/mtr_top/scan_chains.txt")
    parser.add_argument("--macros", nargs="*", default=["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_64x64.sv"])
    parser.add_argument("--bench", default="tb/mtr_scan_tb.sv")
    parser.add_argument("--platform", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
    parser.add_argument("--levels", nargs="*", default=["tile", "top"])
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1500)
    options = parser.parse_args()
    if not options.levels or set(options.levels) - {"tile", "top"}:
        parser.error("levels are tile and top")

    # RECORDS AND NETLISTS
    try:
        cell_outputs = read_cell_outputs(options.platform)
        tile_record = read_record(options.tile_record)
        tile_modules = read_netlist(options.tile_netlist)
        if "mtr_tile" not in tile_modules:
            raise ValueError(f"{options.tile_netlist} has no module mtr_tile")
        top_record = read_record(options.top_record) if "top" in options.levels else {}
        top_modules = read_netlist(options.top_netlist) if "top" in options.levels else {}
        if "top" in options.levels and "mtr_top" not in top_modules:
            raise ValueError(f"{options.top_netlist} has no module mtr_top")
    except (OSError, ValueError, IndexError, KeyError) as error:
        result("inputs", False, f"{type(error).__name__}: {error}")
        print("RESULT FAIL")
        return 1
    result("inputs", True, f"{options.tile_netlist}, {options.tile_record}"
           + (f", {options.top_netlist}, {options.top_record}" if "top" in options.levels else ""))

    # STRUCTURE
    # The expected chains come from the records. The netlists must agree with them flop by
    # flop, and the simulation must agree with them too.
    expected = expected_chains(tile_record, top_record)
    check_tile(tile_modules, cell_outputs, tile_record)
    if "top" in options.levels:
        top_modules["mtr_tile"] = tile_modules["mtr_tile"]
        check_top(top_modules, cell_outputs, top_record, tile_record)

    # BUILDS
    # Both levels compile at once, the top with most of the jobs.
    try:
        models = write_models(options.platform, f"{options.out}/cells")
    except OSError as error:
        result("cell models", False, str(error))
        print("RESULT FAIL")
        return 1
    builds = {}
    for name in options.levels:
        folder = f"{options.out}/{name}"
        os.makedirs(folder, exist_ok=True)
        if name == "tile":
            sources = [options.bench, options.tile_netlist] + models
            builds[name] = build(sources, [], folder, 1 if len(options.levels) > 1 else options.jobs)
        else:
            sources = [options.bench, options.top_netlist, options.tile_netlist] + options.macros + models
            builds[name] = build(sources, ["+define+SCAN_TOP"], folder, max(1, options.jobs - 1))
    for name, process in builds.items():
        try:
            process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        folder = f"{options.out}/{name}"
        built = process.returncode == 0 and os.path.exists(f"{folder}/obj/Vmtr_scan_tb")
        result(f"{name} build", built, f"verilator exit {process.returncode}, log {folder}/verilator.log")
        if built:
            shift(name, expected[name], folder, options.timeout)

    print(f"RESULT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
