#!/usr/bin/env python3
"""Netlist patch of ECO 2"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

PREFIX = "eco2_"
CLOCK_PINS = {"CLK", "clk"}
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
REUSE_FANOUT = 8
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$")
GROUPED = re.compile(r"^(AOI|OAI|AO|OA)\d+$")


class PatchError(Exception):
    pass


def say(text):
    print(f"eco2_netlist: {text}", flush=True)


def read_views():
    """Pin directions and bus widths of every cell and macro"""
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    lefs = sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/fakeram7_*.lef"))
    if not lefs:
        raise PatchError(f"no LEF in {platform}")
    directions = {}
    widths = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
                widths[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if bus:
                    widths[macro][bus.group(1)] = max(widths[macro].get(bus.group(1), 0), int(bus.group(2)) + 1)
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions, widths


def read_functions():
    """Boolean function of each output pin of the standard cells, as a Python expression"""
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
    files = sorted(glob.glob(f"{platform}/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    if not files:
        raise PatchError(f"no Liberty in {platform}")
    functions = {}
    for path in files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            name, body = cell.groups()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body):
                expression = pin.group(2).replace("!", " ~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                expression = re.sub(r"\b0\b", "0", expression)
                expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
                functions.setdefault(name, {})[pin.group(1)] = compile(expression.strip(), name, "eval")
    return functions


def family(master):
    """A cell's function without its drive and threshold"""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"(xp\d+|x\d+(p\d+)?f?)$", "", base)


def net_token(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, directions, widths, names=None):
        text = open(path).read()
        self.path = path
        self.directions = directions
        self.cells = {}
        self.alias = {}
        for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
            self.alias[net_token(match.group(1))] = net_token(match.group(2))
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if master not in directions:
                raise PatchError(f"{path}: no view of cell {master} ({name})")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                pin_name, value = pin.group(1), pin.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    items = [net_token(item) for item in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
                    width = widths[master].get(pin_name)
                    if width != len(items):
                        raise PatchError(f"{path}: {name}.{pin_name} has {len(items)} bits, its view {width}")
                    for index, item in enumerate(items):
                        pins[f"{pin_name}[{width - 1 - index}]"] = item
                else:
                    pins[pin_name] = net_token(value)
            self.cells[net_token(name)] = (master, pins)
        if names:
            self.cells = {names.get(name.split("$")[0], name) if "$" in name else name: cell
                          for name, cell in self.cells.items()}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            kind, high, low, names = match.groups()
            for port in names.split(","):
                port = net_token(port)
                if high is None:
                    self.ports[port] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{port}[{bit}]"] = kind
        self.memo = {}
        self.values = {}
        say(f"read {path}: {len(self.cells)} cells")

    def simulate(self, functions, leaf_value, leaf_bits):
        """Values of every net for the same random vectors at the registers, macros and ports"""
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                if current in self.driver:
                    name, _ = self.driver[current]
                    if not self.is_register(name):
                        for _, source in self.inputs(name):
                            if not state.get(source):
                                stack.append((source, False))
        values = {}
        support = {}

        def leaf(net, key):
            values[net] = leaf_value(key)
            support[net] = 1 << leaf_bits.setdefault(key, len(leaf_bits))

        for net in order:
            if net not in self.driver:
                leaf(net, ("port", net))
                continue
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if self.is_register(name):
                leaf(net, ("reg", name, pin))
                continue
            if master not in functions or pin not in functions[master]:
                raise PatchError(f"no function of {master} pin {pin}")
            inputs = {input_pin: values[source] for input_pin, source in self.inputs(name)}
            values[net] = eval(functions[master][pin], {"MASK": MASK}, {"v": inputs}) & MASK
            mask = 0
            for _, source in self.inputs(name):
                mask |= support[source]
            support[net] = mask
        for alias, net in self.alias.items():
            if net in values:
                values[alias] = values[net]
                support[alias] = support[net]
        self.values = values
        self.support = support

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF", "fakeram", "ICG"))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT"]

    def signature(self, net):
        """A digest of the logic that drives a net, back to registers, macros and ports. Drive, threshold,
        buffers, inverter pairs and the order of interchangeable inputs leave it unchanged."""
        net = self.alias.get(net, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = ("port", current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            if self.is_register(name):
                self.memo[current] = ("reg", name, pin)
                stack.pop()
                continue
            sources = self.inputs(name)
            waiting = [source for _, source in sources if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            kind = family(master)
            if TRANSPARENT.match(kind) and len(sources) == 1:
                self.memo[current] = self.memo[sources[0][1]]
                continue
            if kind == "INV" and len(sources) == 1:
                inner = self.memo[sources[0][1]]
                if inner[0] == "inv":
                    self.memo[current] = inner[1]
                    continue
                self.memo[current] = ("inv", inner)
                continue
            if SYMMETRIC.match(kind):
                ordered = tuple(sorted(digest(self.memo[source]) for _, source in sources))
            elif GROUPED.match(kind):
                groups = {}
                for source_pin, source in sources:
                    groups.setdefault(re.sub(r"\d+$", "", source_pin), []).append(digest(self.memo[source]))
                ordered = tuple(sorted((len(members), tuple(sorted(members))) for members in groups.values()))
            else:
                ordered = tuple(sorted((source_pin, digest(self.memo[source])) for source_pin, source in sources))
            self.memo[current] = ("gate", kind, pin, ordered)
        return self.memo[net]


VECTORS = 4096
MASK = (1 << VECTORS) - 1


def leaf_values(seed):
    cache = {}

    def value(key):
        if key not in cache:
            cache[key] = int.from_bytes(hashlib.shake_256(f"{seed}:{key!r}".encode()).digest(VECTORS // 8), "little")
        return cache[key]
    return value


def rare(value):
    """A signal too seldom 0 or 1 in the random vectors to be matched by its values"""
    ones = bin(value).count("1")
    return ones < 64 or VECTORS - ones < 64


def digest(signature):
    if signature[0] == "gate":
        return hashlib.sha1(repr(signature).encode()).hexdigest()
    if signature[0] == "inv":
        return "inv:" + digest(signature[1])
    return repr(signature)


def neighbour_of(register, start, dropped):
    """The register of the start beside which a new register is clocked and stitched"""
    entry = re.sub(r"\.ahead_(data|info)\[2\]", r".ahead_\1[1]", register)
    if entry != register and entry in start.cells:
        return entry
    module = register.rsplit(".", 1)[0] + "."
    local = register[len(module):]
    best = None
    for name in sorted(start.cells):
        if not name.startswith(module) or "." in name[len(module):] or name in dropped or not start.is_register(name):
            continue
        if start.cells[name][0].startswith(("fakeram", "ICG")):
            continue
        other = name[len(module):]
        common = len(os.path.commonprefix([local, other]))
        if best is None or common > best[0]:
            best = (common, name)
    if best is None:
        raise PatchError(f"no register of the start beside {register}")
    return best[1]


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the start's RTL")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--tcl", required=True, help="patch as database commands")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the start")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--max-chain", type=int, default=2000)
    parser.add_argument("--seed", default="eco2")
    args = parser.parse_args()

    try:
        directions, widths = read_views()
        functions = read_functions()
        start = Netlist(args.start, directions, widths)

        # Synthesis may name a register by another kind of reset from run to run: take the start's name for it
        names = {name.split("$")[0]: name for name in start.cells if "$" in name and start.is_register(name)}
        reference = Netlist(args.reference, directions, widths, names)
        synth = Netlist(args.synth, directions, widths, names)

        # Simulate the three netlists on the same random values of registers, macros and ports
        leaf_value = leaf_values(args.seed)
        leaf_bits = {}
        for netlist in (start, reference, synth):
            netlist.simulate(functions, leaf_value, leaf_bits)
        say(f"simulated {VECTORS} random vectors")

        # Registers that the patch adds and drops
        reference_registers = {name for name in reference.cells if reference.is_register(name)}
        synth_registers = {name for name in synth.cells if synth.is_register(name)}
        added = sorted(synth_registers - reference_registers)
        dropped = sorted(reference_registers - synth_registers)
        for name in dropped:
            if name not in start.cells:
                raise PatchError(f"dropped register {name} is not in the start")
        say(f"{len(added)} registers added, {len(dropped)} dropped")

        # Endpoints whose logic changed: inputs of registers and macros, and output ports
        changed = []
        for name in sorted(synth_registers):
            for pin, net in synth.inputs(name):
                if pin in CLOCK_PINS:
                    continue
                if name in added:
                    changed.append((name, pin, net))
                    continue
                if name not in start.cells:
                    raise PatchError(f"register {name} is in both syntheses but not in the start")
                before = reference.cells[name][1].get(pin)
                if before is None or reference.values[before] != synth.values[net] or \
                        reference.support[before] != synth.support[net]:
                    changed.append((name, pin, net))
        for port, kind in sorted(synth.ports.items()):
            if kind == "output" and reference.values.get(port) != synth.values.get(port):
                raise PatchError(f"output port {port} changes, which this patch does not handle")
        say(f"{len(changed)} endpoints change")

        # Index the start's nets by their values, preferring nets driven by a gate over a buffer's output.
        # A signal that is seldom 0 or 1 is left out, because its values tell too little of its logic.
        index = {}
        for net, (name, _) in sorted(start.driver.items()):
            master = start.cells[name][0]
            if start.is_register(name) or net.startswith(("clknet", "clkload")) or rare(start.values[net]):
                continue
            buffered = bool(TRANSPARENT.match(family(master)))
            key = (start.values[net], start.support[net])
            if key not in index or (index[key][1] and not buffered):
                index[key] = (net, buffered)

        # Carry the logic of each changed endpoint, reusing every start net that already computes a signal
        new_net = {}
        cells = []
        reused = set()
        added_loads = {}

        def mapped(net):
            net = synth.alias.get(net, net)
            if net in new_net:
                return new_net[net]
            signature = synth.signature(net)
            if signature[0] == "port":
                if net not in start.ports and net not in start.loads:
                    raise PatchError(f"net {net} of the patch is no port of the start")
                # Take an input after its port buffer, as the start's logic does
                loads = start.loads.get(net, [])
                if start.ports.get(net) == "input" and len(loads) == 1 and \
                        family(start.cells[loads[0][0]][0]).startswith("BUF"):
                    return start.outputs(loads[0][0])[0]
                return net
            if signature[0] == "reg":
                _, register, pin = signature
                if register in added:
                    new_net[net] = PREFIX + "net_" + net.strip("_")
                    return new_net[net]
                if register in dropped:
                    raise PatchError(f"the patch reads dropped register {register}")
                start_pins = start.cells[register][1]
                if pin not in start_pins:
                    raise PatchError(f"{register} has no pin {pin} in the start")
                return start_pins[pin]
            # Reuse a start net only for a few loads in all, and keep the buffers of the synthesis, so that no
            # start net takes a fanout that its driver was not sized for
            name, _ = synth.driver[net]
            key = (synth.values[net], synth.support[net])
            buffer = TRANSPARENT.match(family(synth.cells[name][0]))
            loads = len(synth.loads.get(net, []))
            if key in index and not rare(key[0]) and not buffer and \
                    added_loads.get(index[key][0], 0) + loads <= REUSE_FANOUT:
                added_loads[index[key][0]] = added_loads.get(index[key][0], 0) + loads
                reused.add(index[key][0])
                return index[key][0]
            master, pins = synth.cells[name]
            for output in synth.outputs(name):
                new_net[output] = PREFIX + "net_" + output.strip("_")
            connections = {}
            for pin, source in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    connections[pin] = new_net[source]
                else:
                    connections[pin] = mapped(source)
            cells.append((PREFIX + "cell_" + name.strip("_"), master, connections))
            return new_net[net]

        sys.setrecursionlimit(100000)
        reconnect = []
        for name, pin, net in changed:
            source = mapped(net)
            if name not in added:
                if start.cells[name][1].get(pin) != source:
                    reconnect.append((name, pin, source))
        say(f"{len(cells)} gates carried, {len(reused)} start nets reused, {len(reconnect)} pins reconnected")

        # Add each new register as the scan flop of its synthesized drive, clocked and stitched beside a
        # register of the start
        neighbours = {}
        for register in added:
            master, pins = synth.cells[register]
            drive = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
            if not drive:
                raise PatchError(f"{register} is a {master}, which has no scan twin")
            neighbour = neighbour_of(register, start, set(dropped))
            neighbours[register] = neighbour
            output = new_net.setdefault(pins["QN"], PREFIX + "net_" + pins["QN"].strip("_"))
            connections = {"CLK": start.cells[neighbour][1]["CLK"], "D": mapped(pins["D"]), "QN": output,
                           "SE": start.cells[neighbour][1]["SE"]}
            cells.append((register, f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}", connections))

        # Stitch the chains: each new register follows its neighbour, and each dropped register is bridged
        chains = open(args.chains).read().splitlines()

        def escaped(name):
            return name.replace("[", "\\[").replace("]", "\\]")

        def find(name):
            position = [index for index, line in enumerate(chains) if line.strip() == escaped(name)]
            if len(position) != 1:
                raise PatchError(f"{name} is on {len(position)} chains")
            return position[0]

        def header_of(position):
            return max(index for index, line in enumerate(chains[:position]) if not line.startswith((" ", "#")))

        def bump(position, step):
            header = header_of(position)
            number, domain, length, inverted = chains[header].split()
            chains[header] = f"{number} {domain} {int(length) + step} {1 - int(inverted)}"

        # Each run of new registers after a neighbour takes over the scan input of the register that followed it
        scan_moves = []
        new_cells = {name: pins for name, _, pins in cells}
        runs = {}
        for register in added:
            runs.setdefault(neighbours[register], []).append(register)
        for neighbour, run in sorted(runs.items()):
            position = find(neighbour)
            following = chains[position + 1].strip().replace("\\", "") if position + 1 < len(chains) and \
                chains[position + 1].startswith("  ") else None
            if following is None or following not in start.cells:
                raise PatchError(f"{neighbour} ends its chain")
            new_cells[run[0]]["SI"] = start.cells[following][1]["SI"]
            for before, after in zip(run, run[1:]):
                new_cells[after]["SI"] = new_cells[before]["QN"]
            scan_moves.append((following, "SI", new_cells[run[-1]]["QN"]))
            for offset, register in enumerate(run):
                chains.insert(position + 1 + offset, "  " + escaped(register))
                bump(position + 1 + offset, 1)
        for register in dropped:
            position = find(register)
            pins = start.cells[register][1]
            following = chains[position + 1].strip().replace("\\", "") if position + 1 < len(chains) and \
                chains[position + 1].startswith("  ") else None
            if following:
                scan_moves.append((following, "SI", pins["SI"]))
            del chains[position]
            bump(position - 1 if chains[position - 1].startswith("  ") else position, -1)

        # Check the chain lengths
        longest = 0
        for line in chains:
            if line and not line.startswith((" ", "#")):
                longest = max(longest, int(line.split()[2]))
        if longest > args.max_chain:
            raise PatchError(f"a chain grows to {longest} flops, over {args.max_chain}")
        say(f"longest chain {longest} flops")

        # Sweep the start's cells that the reconnected pins leave without loads
        moves = reconnect + scan_moves
        gone = set(dropped)
        load_count = {}
        for name, pin, _ in moves:
            old = start.cells[name][1].get(pin)
            if old is not None:
                load_count[old] = load_count.get(old, len(start.loads.get(old, []))) - 1
        for name, master, pins in cells:
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT" and net in start.driver:
                    load_count[net] = load_count.get(net, len(start.loads.get(net, []))) + 1
        for register in dropped:
            for _, net in start.inputs(register):
                load_count[net] = load_count.get(net, len(start.loads.get(net, []))) - 1
        dead = []
        work = list(load_count)
        while work:
            net = work.pop()
            count = load_count.get(net, len(start.loads.get(net, [])))
            if count > 0 or net in start.ports or net not in start.driver or net.startswith(("clknet", "clkload")):
                continue
            name = start.driver[net][0]
            if name in gone or start.is_register(name):
                continue
            if any(load_count.get(output, len(start.loads.get(output, []))) > 0 for output in start.outputs(name)):
                continue
            gone.add(name)
            dead.append(name)
            for _, source in start.inputs(name):
                load_count[source] = load_count.get(source, len(start.loads.get(source, []))) - 1
                work.append(source)
        say(f"{len(dead)} gates swept")

        # Every load of a dropped register must go with it
        for register in dropped:
            for net in start.outputs(register):
                for name, pin in start.loads.get(net, []):
                    moved = any(m_name == name and m_pin == pin for m_name, m_pin, _ in moves)
                    if name not in gone and not moved:
                        raise PatchError(f"dropped register {register} still drives {name}/{pin}")
    except (PatchError, OSError, KeyError) as error:
        say(f"cannot patch: {error}")
        say("FAIL")
        return 2

    with open(args.chains_out, "w") as out:
        out.write("\n".join(chains) + "\n")

    # Write the patch as database commands
    nets = sorted({net for _, _, pins in cells for net in pins.values()} | {net for _, _, net in moves})
    with open(args.tcl, "w") as out:
        out.write("# Netlist patch of ECO 2, written by scripts/eco2_netlist.py\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set eco_cells {}\n")
        out.write("set eco_registers {}\n")
        for net in nets:
            out.write(f"if {{[$block findNet {tcl_name(net)}] eq \"NULL\"}} {{ odb::dbNet_create $block {tcl_name(net)} }}\n")
        for name, master, pins in cells:
            out.write(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {master}] {tcl_name(name)}]\n")
            out.write("lappend eco_cells $inst\n")
            if name in added:
                out.write(f"lappend eco_registers [list $inst {tcl_name(neighbours[name])}]\n")
            for pin, net in sorted(pins.items()):
                out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]\n")
        out.write("set moved_nets {}\n")
        for name, pin, net in moves:
            out.write(f"set iterm [[$block findInst {tcl_name(name)}] findITerm {pin}]\n")
            out.write("lappend moved_nets [[$iterm getNet] getName]\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [$block findNet {tcl_name(net)}]\n")
        for name in dropped + dead:
            out.write(f"odb::dbInst_destroy [$block findInst {tcl_name(name)}]\n")
        out.write("set eco_removed [list " + " ".join(tcl_name(name) for name in dropped + dead) + "]\n")

    with open(args.report, "w") as out:
        out.write(f"start {args.start}\nreference {args.reference}\nsynth {args.synth}\n")
        out.write(f"registers_added {len(added)}\nregisters_dropped {len(dropped)}\n")
        out.write(f"endpoints_changed {len(changed)}\ngates_carried {len(cells) - len(added)}\n")
        out.write(f"cells_added {len(cells)}\ncells_swept {len(dead)}\nstart_nets_reused {len(reused)}\n")
        out.write(f"pins_reconnected {len(reconnect)}\nscan_inputs_moved {len(scan_moves)}\nlongest_chain {longest}\n")
        out.write(f"nets_connected {len(nets)}\n")
        for name, pin, _ in changed:
            out.write(f"endpoint {name}/{pin}\n")
        for name, master, pins in cells:
            out.write(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")
        for name, pin, net in moves:
            out.write(f"moved {name}/{pin} to {net}\n")
        for register in added:
            out.write(f"beside {register} {neighbours[register]}\n")
        for name in dropped:
            out.write(f"dropped {name}\n")
        for name in dead:
            out.write(f"swept {name}\n")
    say(f"{len(cells)} cells to add, {len(moves)} pins to move, {len(dropped) + len(dead)} cells to remove; "
        f"written to {args.tcl} and {args.report}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
