#!/usr/bin/env python3
"""Finds the gates of ECO 1 (LOG_PEEK and ID revision 2) in release 1.4's final netlist."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from gatesim_netlist import plain, read_netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
STATE = re.compile(r"^(.*?)(\$_[A-Z0-9_]+_)?$")
VT = "L"

ID_OLD = 0x52584601
ID_NEW = 0x52584602
WORD_LOG_PEEK = 0x00A
WORD_ID = 0x000
LOG_BITS = 27
LOG_DEPTH = 16

# Patterns: every word address of the read mux four times, then the changed and the
# SWAP_LOG words, with random register states
ADDRESS_WORDS = 1024
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"find_patch: {message}", file=sys.stderr)
    sys.exit(1)


def base(cell):
    return FLAVOUR.sub("", cell)


def rdata_bit(entry_bit):
    """Read-data bit of a log entry bit: entry bits 26:3 go to 31:8 and 2:0 stay."""
    return entry_bit if entry_bit < 3 else entry_bit + 5


# Liberty

def read_liberty(paths):
    """Per cell: output functions as sums of products, input pins, and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = base(match.group(1))
            body = group_body(text, match.end() - 1)
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = parse_function(function.group(1)) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


BRACE = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    fail("unbalanced Liberty group")


def parse_function(text):
    """A sum of products such as '(A1 * !B) + (C)' as a list of (pin, inverted) lists."""
    text = text.strip()
    if text in ("0", "1"):
        return text
    terms = []
    for term in text.split("+"):
        term = term.strip().strip("()")
        literals = []
        for literal in term.split("*"):
            literal = literal.strip()
            if not re.fullmatch(r"!?\w+", literal):
                fail(f"function '{text}' is not a sum of products")
            literals.append((literal.lstrip("!"), literal.startswith("!")))
        terms.append(literals)
    return terms


def evaluate(function, values):
    if function == "0":
        return 0
    if function == "1":
        return MASK
    result = 0
    for term in function:
        product = MASK
        for pin, inverted in term:
            value = values[pin]
            product &= (~value & MASK) if inverted else value
        result |= product
    return result


# Cell choice

PREFERRED_DRIVE = ("x1", "x2", "xp5", "xp67", "xp33", "xp25")


def mapping_cells(library):
    """Single-output logic cells of the kit, one name per function, strongest usual drive first."""
    chosen = {}
    for name, info in library.items():
        if info["sequential"] or len(info["outputs"]) != 1 or not 2 <= len(info["inputs"]) <= 5:
            continue
        if not re.match(r"^(A|O|NAND|NOR|AND|OR)", name) or name.startswith("ASYNC"):
            continue
        (function,) = info["outputs"].values()
        if not isinstance(function, list):
            continue
        drive = re.search(r"(x\d+|xp\d+)$", name)
        rank = PREFERRED_DRIVE.index(drive.group(1)) if drive and drive.group(1) in PREFERRED_DRIVE else 9
        key = repr(function)
        if key not in chosen or rank < chosen[key][0]:
            chosen[key] = (rank, name, info)
    return sorted((len(info["inputs"]), rank, name, info) for rank, name, info in chosen.values())


def map_gate(gates, signatures, expected):
    """The smallest cell and pin assignment of the named nets whose output is the expected signature."""
    from itertools import permutations
    names = sorted(signatures)
    for size, _, name, info in gates:
        if size > len(names):
            continue
        (function,) = info["outputs"].values()
        for order in permutations(names, size):
            values = {pin: signatures[literal] for pin, literal in zip(info["inputs"], order)}
            if evaluate(function, values) == expected:
                return name, dict(zip(info["inputs"], order))
    return None


# Netlist

class Netlist:
    def __init__(self, path, library):
        text, cells = read_netlist(Path(path))
        self.outputs = set()
        for line in text:
            match = re.match(r"\s*output\s+(\[(\d+):(\d+)\]\s*)?(\S+);", line)
            if match and match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    self.outputs.add(f"{match.group(4)}[{index}]")
            elif match:
                self.outputs.add(match.group(4))
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for kind, name, pins, _, _ in cells:
            name = plain(name)
            kind_base = base(kind)
            info = library.get(kind_base)
            self.cells[name] = (kind, pins, info)
            for pin, net in pins.items():
                net = plain(net)
                if info is not None and pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self, pattern):
        found = {}
        for name, (_, pins, info) in self.cells.items():
            match = STATE.match(name)
            if info is not None and info["sequential"] and re.fullmatch(pattern, match.group(1)):
                found[match.group(1)] = name
        return found


# Signatures of nets, from random states of the registers with every word address

class Simulator:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.state = {}
        self.value = {}
        self.supports = {}

    def set_state(self, register, value):
        self.state[register] = value & MASK

    def leaf(self, net):
        if net in self.value:
            return self.value[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = 0 if net in ("1'b0",) else MASK if net in ("1'b1",) else self.random.getrandbits(WIDTH)
        else:
            name, pin = driver
            register = STATE.match(name).group(1)
            if register not in self.state:
                self.state[register] = self.random.getrandbits(WIDTH)
            value = self.state[register]
            if pin.startswith("QN"):
                value = ~value & MASK
        self.value[net] = value
        return value

    def walk(self, net, memo, leaf, gate):
        """Evaluates a net back to registers, macros and ports, without recursion.

        leaf(net, instance) gives a leaf's result (instance None for a port), and
        gate(function, {pin: result}) a logic cell's.
        """
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                memo[current] = leaf(current, None)
                stack.pop()
                continue
            name, pin = driver
            _, pins, info = self.netlist.cells[name]
            if info["sequential"] or info["outputs"][pin] is None:
                memo[current] = leaf(current, name)
                stack.pop()
                continue
            inputs = {p: plain(pins[p]) for p in info["inputs"] if p in pins}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = gate(info["outputs"][pin], {p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net]

    def net(self, net):
        """The net's signature."""
        return self.walk(net, self.value, lambda current, _: self.leaf(current), evaluate)

    def support(self, net):
        """Registers, macros and ports that a net depends on."""
        return self.walk(net, self.supports,
                         lambda current, name: frozenset([STATE.match(name).group(1) if name else current]),
                         lambda _, inputs: frozenset().union(*inputs.values()))

    def cone(self, net):
        """Nets of the combinational cone behind a net."""
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            _, pins, info = self.netlist.cells[name]
            if info["sequential"] or info["outputs"][pin] is None:
                continue
            stack.extend(plain(pins[p]) for p in info["inputs"] if p in pins)
        return seen


def patched_signatures(netlist, simulator, data, rewire, plan_cells, library):
    """Signatures of the read-data nets with the new gates and the rewired pins."""
    overrides = {(cell, pin): net for cell, pin, net in rewire}
    new_driver = {}
    for name, master, pins in plan_cells:
        info = library[base(master)]
        for pin, net in pins.items():
            if pin in info["outputs"]:
                new_driver[net] = (info, pin, pins)
    values = {}
    result = {}
    for bit, top in data.items():
        stack = [top]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current in new_driver:
                info, pin, pins = new_driver[current]
                inputs = {p: n for p, n in pins.items() if p in info["inputs"]}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = evaluate(info["outputs"][pin], {p: values[n] for p, n in inputs.items()})
            elif driver is None or netlist.cells[driver[0]][2]["sequential"] \
                    or netlist.cells[driver[0]][2]["outputs"][driver[1]] is None:
                values[current] = simulator.net(current)
            else:
                name, pin = driver
                _, pins, info = netlist.cells[name]
                inputs = {p: overrides.get((name, p), plain(pins[p])) for p in info["inputs"] if p in pins}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = evaluate(info["outputs"][pin], {p: values[n] for p, n in inputs.items()})
            stack.pop()
        result[bit] = values[top]
    return result


def bits_of(values, bit):
    """A signature whose pattern p is bit 'bit' of values[p]."""
    result = 0
    for position, value in enumerate(values):
        if (value >> bit) & 1:
            result |= 1 << position
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl lists of the gates and rewired pins")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="leave the last rewired pin out, for the self-test of the plan's check")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    netlist = Netlist(options.netlist, library)
    simulator = Simulator(netlist, options.seed)
    generator = random.Random(options.seed + 1)
    lines = []

    ports = netlist.outputs

    # Registers by their RTL names
    rdata = netlist.registers(r"u_axi_regs\.rdata\[(\d+)\]")
    address = netlist.registers(r"u_axi_regs\.read_address\[(\d+)\]")
    head = netlist.registers(r"u_axi_regs\.log_head\[(\d+)\]")
    count = netlist.registers(r"u_axi_regs\.log_count\[(\d+)\]")
    entry = netlist.registers(r"u_axi_regs\.log_entry\[(\d+)\]\[(\d+)\]")
    for label, found, size in (("rdata", rdata, 32), ("read_address", address, 10), ("log_head", head, 4),
                               ("log_count", count, 5), ("log_entry", entry, LOG_DEPTH * LOG_BITS)):
        if len(found) != size:
            fail(f"{len(found)} registers of u_axi_regs.{label}, expected {size}")
        lines.append(f"registers u_axi_regs.{label}: {size}")

    # Register states
    words = [p % ADDRESS_WORDS if p < 4 * ADDRESS_WORDS else generator.choice((WORD_ID, 0x008, WORD_LOG_PEEK))
             for p in range(WIDTH)]
    counts = [0 if generator.random() < 0.25 else generator.randint(1, LOG_DEPTH) for _ in range(WIDTH)]
    heads = [generator.randrange(LOG_DEPTH) for _ in range(WIDTH)]
    for bit in range(10):
        simulator.set_state(f"u_axi_regs.read_address[{bit + 2}]", bits_of(words, bit))
    for bit in range(5):
        simulator.set_state(f"u_axi_regs.log_count[{bit}]", bits_of(counts, bit))
    for bit in range(4):
        simulator.set_state(f"u_axi_regs.log_head[{bit}]", bits_of(heads, bit))
    # Synthesis keeps copies of some registers under generated names: a copy shares its
    # register's D net and takes its state
    for group in (address, head, count):
        for register, instance in group.items():
            d_net = plain(netlist.cells[instance][1]["D"])
            for load, pin in netlist.loads.get(d_net, []):
                if pin == "D" and load != instance and netlist.cells[load][2]["sequential"]:
                    simulator.set_state(STATE.match(load).group(1), simulator.state[register])
                    lines.append(f"copy of {register}: {load}")
    entries = [[generator.getrandbits(WIDTH) for _ in range(LOG_BITS)] for _ in range(LOG_DEPTH)]
    for slot in range(LOG_DEPTH):
        for bit in range(LOG_BITS):
            simulator.set_state(f"u_axi_regs.log_entry[{slot}][{bit}]", entries[slot][bit])

    # Functions that the patch needs
    def word_is(value, high=9, low=0):
        return sum(1 << p for p in range(WIDTH) if (words[p] >> low) & ((1 << (high - low + 1)) - 1) == value)

    nonempty = sum(1 << p for p in range(WIDTH) if counts[p] != 0)
    head_entry = []
    for bit in range(LOG_BITS):
        value = 0
        for slot in range(LOG_DEPTH):
            selected = sum(1 << p for p in range(WIDTH) if heads[p] == slot)
            value |= selected & entries[slot][bit]
        head_entry.append(value)
    peek_word = word_is(WORD_LOG_PEEK)
    id_word = word_is(WORD_ID)

    # Signatures of every net in the read mux's cone
    data = {}
    cone = set()
    for bit in range(32):
        _, pins, _ = netlist.cells[rdata[f"u_axi_regs.rdata[{bit}]"]]
        net = plain(pins["D"])
        data[bit] = net
        cone |= simulator.cone(net)
    by_signature = {}
    for net in sorted(cone):
        by_signature.setdefault(simulator.net(net), net)
    lines.append(f"read mux cone: {len(cone)} nets")

    def find(signature):
        """An existing net with this function, or with its complement."""
        if signature in by_signature:
            return by_signature[signature], False
        if (~signature & MASK) in by_signature:
            return by_signature[~signature & MASK], True
        return None, None

    # The release's read mux: log entries at SWAP_LOG, 0 at LOG_PEEK, revision 1 at ID
    swap_word = word_is(0x008)
    for bit in range(32):
        old = simulator.net(data[bit])
        if old & peek_word:
            fail(f"rdata[{bit}] is not 0 at LOG_PEEK's address in the release netlist")
        id_value = (ID_OLD >> bit) & 1
        if (old & id_word) != (id_word if id_value else 0):
            fail(f"rdata[{bit}] does not read ID bit {id_value} in the release netlist")
    for bit in range(LOG_BITS):
        old = simulator.net(data[rdata_bit(bit)])
        if (old & swap_word) != (swap_word & nonempty & head_entry[bit]):
            fail(f"rdata[{rdata_bit(bit)}] does not read log entry bit {bit} at SWAP_LOG")

    plan_cells = []
    rewire = []

    def cell(name, master, pins):
        plan_cells.append((name, master if master.endswith(f"_{VT}") else f"{master}_ASAP7_75t_{VT}", pins))
        info = library[base(master)]
        values = {pin: simulator.net(net) for pin, net in pins.items() if pin in info["inputs"]}
        for pin, function in info["outputs"].items():
            simulator.value[pins[pin]] = evaluate(function, values)

    # LOG_PEEK reads what SWAP_LOG reads, so the read mux is given word 8 where the address
    # is word 10. The words differ in word bit 1 (read_address[3]), which the read mux sees
    # as 0 when the word is 8 or 10. The log's pop decode keeps the real address.
    alias_bit = "u_axi_regs.read_address[3]"
    state = simulator.state[alias_bit]
    both = word_is(0x008) | peek_word
    literal_nets = []
    for net in sorted(netlist.driver.keys() | netlist.loads.keys()):
        if simulator.support(net) == {alias_bit}:
            literal_nets.append((net, simulator.net(net) == state))
    if not literal_nets:
        fail(f"no net carries {alias_bit}")

    # Endpoints that each gate reaches
    reach_memo = {}

    def endpoints(name):
        if name in reach_memo:
            return reach_memo[name]
        reach_memo[name] = set()
        kind, pins, info = netlist.cells[name]
        found = set()
        for pin, net in pins.items():
            if info is None or pin not in info["outputs"]:
                continue
            for load, load_pin in netlist.loads.get(plain(net), []):
                load_info = netlist.cells[load][2]
                if load_info is None or load_info["sequential"]:
                    found.add(f"{load}/{load_pin}")
                else:
                    found |= endpoints(load)
            if plain(net) in ports:
                found.add(f"port {plain(net)}")
        reach_memo[name] = found
        return found

    # The alias replaces the register's own output net, for the loads that reach the read
    # data; buffers and gates on the way that also feed other logic are cloned
    read_data_pins = {f"{instance}/D" for instance in rdata.values()}
    roots = [(net, positive) for net, positive in literal_nets
             if netlist.driver.get(net) and netlist.cells[netlist.driver[net][0]][2]["sequential"]]
    moved = {}
    for net, positive in roots:
        for load, pin in netlist.loads.get(net, []):
            info = netlist.cells[load][2]
            if info is not None and not info["sequential"] and endpoints(load) & read_data_pins:
                moved.setdefault((net, positive), []).append((load, pin))
    lines.append(f"{alias_bit}: {len(literal_nets)} nets, read-mux loads of its register on "
                 + ", ".join(f"{net} ({'positive' if positive else 'negative'}, {len(loads)})"
                             for (net, positive), loads in sorted(moved.items())))

    # Words 8 and 10, from existing decodes of the other word bits: a net is taken when it
    # is the AND of some of the wanted literals, or its complement
    wanted = {bit: (0x008 >> bit) & 1 for bit in range(10) if bit != 1}
    literal_values = {bit: simulator.state[f"u_axi_regs.read_address[{bit + 2}]"] if want
                      else ~simulator.state[f"u_axi_regs.read_address[{bit + 2}]"] & MASK
                      for bit, want in wanted.items()}
    address_names = {f"u_axi_regs.read_address[{bit + 2}]": bit for bit in wanted}
    pieces = []
    for net in sorted(cone | set(netlist.driver)):
        support = simulator.support(net)
        if not support or not support <= address_names.keys():
            continue
        bits = sorted(address_names[name] for name in support)
        conjunction = MASK
        for bit in bits:
            conjunction &= literal_values[bit]
        signature = simulator.net(net)
        by_signature.setdefault(signature, net)
        if signature == conjunction or signature == ~conjunction & MASK:
            pieces.append((len(bits), net, frozenset(bits)))
    pieces.sort(key=lambda piece: (-piece[0], piece[1]))
    cover, covered = [], set()
    for size, net, bits in pieces:
        if not bits <= covered and not bits & covered:
            cover.append(net)
            covered |= bits
    if covered != set(wanted):
        fail(f"word bits {sorted(set(wanted) - covered)} have no net")
    lines.append("words 8 and 10 from: " + ", ".join(cover))
    # Single-bit pieces are offered in both polarities
    for net in list(cover):
        support = simulator.support(net)
        if len(support) == 1:
            net, _ = find(~simulator.net(net) & MASK)
            if net is not None:
                cover.append(net)
    signatures = {f"T{index}": simulator.net(net) for index, net in enumerate(cover)}
    term_nets = {f"T{index}": net for index, net in enumerate(cover)}
    gates = mapping_cells(library)

    def decode_words():
        """Words 8 and 10 in a gate of their own, in the polarity that a cell gives."""
        for value in (both, ~both & MASK):
            choice = map_gate(gates, signatures, value)
            if choice is not None:
                master, assignment = choice
                cell("eco1_word_8_10_gate", master, {pin: term_nets[name] for pin, name in assignment.items()}
                     | {"Y": "eco1_word_8_10"})
                return {"U": value}, {"U": "eco1_word_8_10"}
        # Pieces in the other polarity go through inverters first
        for name in sorted(signatures):
            if not signatures[name] & both:
                inverter = f"eco1_word_term{name[1:]}"
                cell(f"{inverter}_inv", "INVx1", {"A": term_nets[name], "Y": inverter})
                signatures[name] = ~signatures[name] & MASK
                term_nets[name] = inverter
        choice = map_gate(gates, signatures, both)
        if choice is None:
            fail("no cell decodes words 8 and 10")
        master, assignment = choice
        cell("eco1_word_8_10_gate", master, {pin: term_nets[name] for pin, name in assignment.items()}
             | {"Y": "eco1_word_8_10"})
        return {"U": both}, {"U": "eco1_word_8_10"}

    complements = {positive: net for net, positive in literal_nets}
    clones = {}
    clone_source = {}

    def split(load, pin, alias):
        """Moves a load to the alias, or clones a gate that also feeds other logic."""
        reached = endpoints(load)
        if reached <= read_data_pins:
            rewire.append((load, pin, alias))
            return
        kind, pins, info = netlist.cells[load]
        (output_pin,) = [p for p in pins if p in info["outputs"]]
        output = plain(pins[output_pin])
        if load not in clones:
            clone_net = f"eco1_clone_{len(clones)}"
            clones[load] = clone_net
            clone_source[f"eco1_clone{len(clones) - 1}"] = load
            plan_cells.append((f"eco1_clone{len(clones) - 1}", kind,
                               {p: plain(n) for p, n in pins.items() if p != output_pin} | {output_pin: clone_net}))
            for next_load, next_pin in netlist.loads.get(output, []):
                next_info = netlist.cells[next_load][2]
                if next_info is not None and not next_info["sequential"] and endpoints(next_load) & read_data_pins:
                    split(next_load, next_pin, clone_net)
                elif f"{next_load}/{next_pin}" in read_data_pins:
                    rewire.append((next_load, next_pin, clone_net))
        index = [i for i, c in enumerate(plan_cells) if c[2].get(output_pin) == clones[load]][0]
        name, master, clone_pins = plan_cells[index]
        plan_cells[index] = (name, master, clone_pins | {pin: alias})

    for (net, positive), loads in sorted(moved.items()):
        literal = simulator.net(net)
        target = literal & ~both & MASK if positive else literal | both
        options_literals = signatures | {"L": literal}
        if (not positive) in complements:
            options_literals["C"] = simulator.net(complements[not positive])
        choice = map_gate(gates, options_literals, target) if len(options_literals) <= 5 else None
        if choice is None and "U" not in signatures:
            signatures, term_nets = decode_words()
            options_literals = {name: value for name, value in options_literals.items() if name in ("L", "C")}
            options_literals |= signatures
            choice = map_gate(gates, options_literals, target)
        if choice is None:
            fail(f"no single cell makes the alias of {net}")
        master, assignment = choice
        alias = f"eco1_read_word1_{'p' if positive else 'n'}{len(rewire)}"
        nets = term_nets | {"L": net, "C": complements.get(not positive)}
        cell(f"{alias}_gate", master, {pin: nets[name] for pin, name in assignment.items()} | {"Y": alias})
        for load, pin in loads:
            split(load, pin, alias)
    lines.append(f"gates that also feed the log's pop and count, cloned: {len(clones)}")

    # Rewired pins that change nothing are left alone, and clones that then feed nothing
    # are dropped
    new_data = patched_signatures(netlist, simulator, data, rewire, plan_cells, library)
    for entry in list(rewire):
        trial = [other for other in rewire if other != entry]
        if patched_signatures(netlist, simulator, data, trial, plan_cells, library) == new_data:
            rewire = trial
    # A cloned buffer is bypassed, and clones of equal gates on equal nets are merged
    def replace_net(old, new):
        nonlocal_rewire = [(cell, pin, new if net == old else net) for cell, pin, net in rewire]
        cells = [(name, master, {pin: new if net == old and pin != "Y" else net for pin, net in pins.items()})
                 for name, master, pins in plan_cells]
        return nonlocal_rewire, cells

    for name, master, pins in list(plan_cells):
        if name.startswith("eco1_clone") and base(master).startswith("BUF"):
            plan_cells = [cell for cell in plan_cells if cell[0] != name]
            rewire, plan_cells = replace_net(pins["Y"], pins["A"])
    merged = True
    while merged:
        merged = False
        seen = {}
        for name, master, pins in plan_cells:
            key = (base(master), tuple(sorted((pin, net) for pin, net in pins.items() if pin != "Y")))
            if name.startswith("eco1_clone") and key in seen:
                plan_cells = [cell for cell in plan_cells if cell[0] != name]
                rewire, plan_cells = replace_net(pins["Y"], seen[key])
                merged = True
                break
            seen[key] = pins["Y"]
    while True:
        used = {net for _, _, net in rewire} | {net for _, _, pins in plan_cells for pin, net in pins.items() if pin != "Y"}
        unused = [cell for cell in plan_cells if cell[2]["Y"] not in used]
        if not unused:
            break
        plan_cells = [cell for cell in plan_cells if cell not in unused]
    lines.append(f"after pruning unneeded pins and merging clones: {len(plan_cells)} cells, "
                 f"{len(rewire)} pins rewired")

    if options.corrupt:
        rewire = rewire[:-1]
    new_data = patched_signatures(netlist, simulator, data, rewire, plan_cells, library)
    entry_of = {rdata_bit(bit): bit for bit in range(LOG_BITS)}

    # ID: word 0's decode on the two bits that change
    id_net, id_inverted = by_signature.get(id_word), False
    if id_net is None:
        id_net, id_inverted = find(id_word)
    if id_net is None:
        fail("no net carries the ID decode")
    lines.append(f"ID decode on {id_net}{' inverted' if id_inverted else ''}")
    changed = ID_OLD ^ ID_NEW
    id_pins = []
    for bit in range(32):
        if not (changed >> bit) & 1:
            continue
        old = new_data[bit]
        expected = old & ~id_word & MASK
        if (ID_NEW >> bit) & 1:
            expected |= id_word
        literals = {"D": old, "I": simulator.net(id_net)}
        choice = map_gate(gates, literals, expected)
        nets = {"D": ("data", bit), "I": id_net}
        if choice is None:
            inverter = "eco1_id_select"
            if inverter not in simulator.value:
                cell("eco1_id_select_inv", "INVx1", {"A": id_net, "Y": inverter})
            literals["I"] = simulator.value[inverter]
            nets["I"] = inverter
            choice = map_gate(gates, literals, expected)
        if choice is None:
            fail(f"no cell makes rdata[{bit}] for the new ID")
        master, assignment = choice
        id_pins.append((bit, master, assignment, nets))

    # The ID gates sit between each changed bit's read mux and its register
    for bit, master, assignment, nets in id_pins:
        register = rdata[f"u_axi_regs.rdata[{bit}]"]
        old_net = data[bit]
        pins = {pin: (old_net if name == "D" else nets[name]) for pin, name in assignment.items()}
        new = f"eco1_rdata_{bit}"
        values = {pin: (new_data[bit] if name == "D" else simulator.value.get(nets[name], None)
                        if nets[name].startswith("eco1_") else simulator.net(nets[name]))
                  for pin, name in assignment.items()}
        plan_cells.append((f"eco1_rdata{bit}_id", f"{master}_ASAP7_75t_{VT}", pins | {"Y": new}))
        (function,) = library[master]["outputs"].values()
        new_data[bit] = evaluate(function, values)
        rewire.append((register, "D", new))

    # Check of the plan: the patched read mux on the same patterns, from the registers' D
    # pins as the plan leaves them
    pins_after = {(cell, pin): net for cell, pin, net in rewire}
    tops = {bit: pins_after.get((rdata[f"u_axi_regs.rdata[{bit}]"], "D"), data[bit]) for bit in range(32)}
    new_data = patched_signatures(netlist, simulator, tops, rewire, plan_cells, library)
    errors = 0
    for bit in range(32):
        old = simulator.net(data[bit])
        expected = old & ~(peek_word | id_word) & MASK
        if (ID_NEW >> bit) & 1:
            expected |= id_word
        if bit in entry_of:
            expected |= peek_word & nonempty & head_entry[entry_of[bit]]
        if new_data[bit] != expected:
            errors += 1
            lines.append(f"MISMATCH rdata[{bit}] on {bin(new_data[bit] ^ expected).count('1')} of {WIDTH} patterns")
    lines.append(f"plan: {len(plan_cells)} cells, {len(rewire)} pins rewired")
    for name, master, pins in plan_cells:
        source = f" (copy of {clone_source[name]})" if name in clone_source else ""
        lines.append(f"  {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + source)

    def odb(name):
        """A name as the database keeps it, with its brackets escaped."""
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(options.plan, "w") as file:
        file.write("# generated by eco/find_patch.py\n")
        file.write("set eco_cells {\n")
        for name, master, pins in plan_cells:
            file.write("  {" + f"{name} {master} " + "{" + " ".join(f"{pin} {{{odb(net)}}}" for pin, net in pins.items())
                       + "}}\n")
        file.write("}\nset eco_rewire {\n")
        for register, pin, net in rewire:
            file.write("  {" + f"{{{odb(register)}}} {pin} {{{odb(net)}}}" + "}\n")
        file.write("}\n")
    lines.append("check: " + ("FAIL" if errors else "PASS") + f", {WIDTH} patterns over every word address")
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
