#!/usr/bin/env python3
"""Netlist patch of ECO 1"""

import argparse
import glob
import os
import re
import sys

PREFIX = "eco1_"

# The registers that the patch adds, each with the register of the start whose clock leaf and scan chain it
# joins, right after it
NEW_REGISTERS = {"u_frame_fifo.rd_gap$_SDFF_PP0_": "u_frame_fifo.rd_gray[0]$_SDFF_PP0_"}
for lane in range(15):
    NEW_REGISTERS[f"u_credit_mgr.avail_seen[{lane}]$_DFF_P_"] = f"u_credit_mgr.credit_avail[{lane}]$_SDFF_PP0_"
GAP_REGISTER = "u_frame_fifo.rd_gap$_SDFF_PP0_"
SYNC_STAGE = "u_frame_fifo.g_sync[{bit}].u_wr_to_rd.u_stage1"
JOIN_CELLS = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R"}


class PatchError(Exception):
    pass


def say(text):
    print(f"eco_netlist: {text}", flush=True)


def read_directions():
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    lefs = sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/fakeram7_*.lef"))
    if not lefs:
        raise PatchError(f"no LEF in {platform}")
    directions = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            if master not in directions:
                raise PatchError(f"{path}: no view of cell {master} ({name})")
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.ports = set()
        for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
            for port in match.group(1).split(","):
                self.ports.add(port.strip().lstrip("\\"))
        say(f"read {path}: {len(self.cells)} cells")

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "fakeram"))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT"]

    def output(self, name):
        outputs = self.outputs(name)
        if len(outputs) != 1:
            raise PatchError(f"{name} has {len(outputs)} outputs")
        return outputs[0]


def carry_cone(synth, start, register):
    """Cells of a register's fan-in cone in the synthesized netlist, with its leaves in the start netlist"""
    cone = []
    leaves = {}
    seen = set()
    stack = [synth.cells[register][1]["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in synth.driver:
            if net not in start.loads and net not in start.driver:
                raise PatchError(f"cone of {register}: net {net} is no port of the start netlist")
            leaves[net] = net
            continue
        name, pin = synth.driver[net]
        if synth.is_register(name):
            if name != register and name not in start.cells:
                raise PatchError(f"cone of {register}: register {name} is not in the start netlist")
            leaves[net] = (name, pin)
            continue
        cone.append(name)
        for _, source in synth.inputs(name):
            stack.append(source)
    return sorted(cone), leaves


def join_net(start, sources):
    """The one net that every path from the sources passes, nearest to them, scan paths aside"""
    reach = None
    for source in sources:
        nets = set()
        stack = [source]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, _ in start.loads.get(net, []):
                if not start.is_register(name):
                    stack.extend(start.outputs(name))
        reach = nets if reach is None else reach & nets
    # The nearest common net is the one from which the others are reached
    candidates = sorted(reach)
    for net in candidates:
        below = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in below:
                continue
            below.add(current)
            for name, _ in start.loads.get(current, []):
                if not start.is_register(name):
                    stack.extend(start.outputs(name))
        if below >= reach:
            # Every path from a source must pass this net before it reaches a register
            for source in sources:
                stack = [source]
                visited = set()
                while stack:
                    current = stack.pop()
                    if current in visited or current == net:
                        continue
                    visited.add(current)
                    for name, pin in start.loads.get(current, []):
                        if start.is_register(name) and pin == "SI":
                            continue
                        if start.is_register(name):
                            raise PatchError(f"{source} reaches register {name} without passing {net}")
                        stack.extend(start.outputs(name))
            return net
    raise PatchError("the sources have no common net")


def tcl_name(name):
    """A name as the database keeps it, with the brackets of a flattened register escaped"""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def register_loads(start, net):
    """Loads of a register output, each with the modules of the registers that its logic reaches"""
    result = []
    for name, pin in start.loads.get(net, []):
        if pin == "SI":
            continue
        ends = set()
        if start.is_register(name):
            ends.add(name)
        else:
            seen = set()
            stack = list(start.outputs(name))
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, load_pin in start.loads.get(current, []):
                    if start.is_register(load):
                        if load_pin != "SI":
                            ends.add(load)
                    else:
                        stack.extend(start.outputs(load))
        result.append((name, pin, ends))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--tcl", required=True, help="patch as database commands")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the start")
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    try:
        directions = read_directions()
        start = Netlist(args.start, directions)
        synth = Netlist(args.synth, directions)

        # Find the registers that the patch adds or drops
        start_registers = {name for name in start.cells if start.is_register(name)}
        synth_registers = {name for name in synth.cells if synth.is_register(name)}
        added = sorted(synth_registers - start_registers)
        dropped = sorted(start_registers - synth_registers)
        say(f"{len(added)} registers added, {len(dropped)} dropped")
        if set(added) != set(NEW_REGISTERS) or dropped:
            raise PatchError(f"expected exactly {sorted(NEW_REGISTERS)} added and none dropped, "
                             f"found {added} added and {dropped} dropped")

        # Carry each new register and its fan-in cone from the synthesized netlist
        carried = {}
        leaves = {}
        for register in added:
            cone, register_leaves = carry_cone(synth, start, register)
            say(f"{register}: {len(cone)} cells in its fan-in cone")
            for name in cone:
                carried.setdefault(name, register)
            leaves.update(register_leaves)
        new_net = {}
        for name in list(carried) + added:
            for net in synth.outputs(name):
                new_net[net] = PREFIX + "net_" + net.strip("_")

        def mapped(net):
            if net in new_net:
                return new_net[net]
            leaf = leaves[net]
            if isinstance(leaf, str):
                return leaf
            register, pin = leaf
            start_pins = start.cells[register][1]
            if pin not in start_pins:
                raise PatchError(f"{register} has no pin {pin} in the start netlist")
            return start_pins[pin]

        cells = []
        for name in sorted(carried):
            master, pins = synth.cells[name]
            connections = {pin: (new_net[net] if directions[master].get(pin) == "OUTPUT" else mapped(net))
                           for pin, net in pins.items()}
            cells.append((PREFIX + "cell_" + name.strip("_"), master, connections))

        # Clock each new register from its neighbour's leaf net, and stitch it into the scan chain right after
        # that neighbour, as the scan flop of the synthesized flop's drive
        moves = []
        stitched = []
        touched = set()
        for register in added:
            neighbour_name = NEW_REGISTERS[register]
            neighbour = start.cells[neighbour_name][1]
            master, pins = synth.cells[register]
            drive = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
            if not drive:
                raise PatchError(f"{register} is a {master}, which has no scan twin")
            next_in_chain = [(name, pin) for name, pin in start.loads[neighbour["QN"]] if pin == "SI"]
            if len(next_in_chain) != 1:
                raise PatchError(f"{neighbour_name} drives {len(next_in_chain)} scan inputs")
            connections = {"CLK": neighbour["CLK"], "D": mapped(pins["D"]), "QN": new_net[pins["QN"]],
                           "SE": neighbour["SE"], "SI": neighbour["QN"]}
            cells.append((register, f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}", connections))
            moves += [(name, pin, new_net[pins["QN"]]) for name, pin in next_in_chain]
            touched.add(neighbour["QN"])
            stitched.append((register, neighbour_name, next_in_chain[0][0]))

        # Show the FIFO empty in the gap: the compare of the read pointer with the write pointer's view
        # becomes true while the gap register is set and the read side is out of reset. The read side's
        # not-reset is the net that already gates each synchronized pointer bit into the compare.
        sources = [start.cells[SYNC_STAGE.format(bit=bit)][1]["QN"] for bit in range(4)]
        equal = join_net(start, sources)
        say(f"the synchronized write pointer joins at net {equal}, driven by {start.driver[equal][0]}, "
            f"with {len(start.loads[equal])} loads")
        gap_n = new_net[synth.cells[GAP_REGISTER][1]["QN"]]
        read_enable = set()
        for source in sources:
            gates = [name for name, pin in start.loads[source] if pin != "SI"]
            if len(gates) != 1 or not start.cells[gates[0]][0].startswith("AND2"):
                raise PatchError(f"{source} does not enter the compare through one AND2")
            read_enable |= {net for _, net in start.inputs(gates[0]) if net != source}
        if len(read_enable) != 1:
            raise PatchError(f"the synchronized pointer bits are gated by {len(read_enable)} nets, not by one")
        read_enable = read_enable.pop()
        say(f"the read side's reset gates the synchronized pointer through net {read_enable}")
        gap = PREFIX + "gap"
        gap_open = PREFIX + "gap_open"
        equal_gap = PREFIX + "equal_gap"
        cells.append((PREFIX + "cell_gap", JOIN_CELLS["inv"], {"A": gap_n, "Y": gap}))
        cells.append((PREFIX + "cell_gap_open", JOIN_CELLS["and"], {"A": gap, "B": read_enable, "Y": gap_open}))
        cells.append((PREFIX + "cell_equal_gap", JOIN_CELLS["or"], {"A": equal, "B": gap_open, "Y": equal_gap}))
        moves += [(name, pin, equal_gap) for name, pin in start.loads[equal]]
        touched.add(equal)

        # Take the credit on the credit that the packer saw: the credit manager's loads of each lane's
        # credit_avail move to the lane's avail_seen, and the packer's stay
        substituted = 0
        for register in added:
            if register == GAP_REGISTER:
                continue
            old = start.cells[NEW_REGISTERS[register]][1]["QN"]
            for name, pin, ends in register_loads(start, old):
                inside = {end for end in ends if end.startswith("u_credit_mgr.")}
                if inside and inside != ends:
                    raise PatchError(f"{name}/{pin} reaches the credit manager and {sorted(ends - inside)[0]}")
                if inside:
                    moves.append((name, pin, new_net[synth.cells[register][1]["QN"]]))
                    substituted += 1
            touched.add(old)
        say(f"{substituted} credit manager loads of credit_avail move to avail_seen")

        # Sweep the cells that the moved loads leave without loads, back from the nets they left
        load_count = {}
        for name, pin, net in moves:
            old = start.cells[name][1][pin]
            load_count[old] = load_count.get(old, len(start.loads.get(old, []))) - 1
        load_count[equal] = load_count[equal] + 1
        for register in added:
            neighbour = start.cells[NEW_REGISTERS[register]][1]["QN"]
            load_count[neighbour] = load_count.get(neighbour, len(start.loads[neighbour])) + 1
        dead = []
        work = list(load_count)
        while work:
            net = work.pop()
            count = load_count.get(net, len(start.loads.get(net, [])))
            if count > 0 or net in start.ports or net not in start.driver:
                continue
            name = start.driver[net][0]
            if name in dead or start.is_register(name) or any(
                    load_count.get(output, len(start.loads.get(output, []))) for output in start.outputs(name)):
                continue
            dead.append(name)
            for _, source in start.inputs(name):
                load_count[source] = load_count.get(source, len(start.loads.get(source, []))) - 1
                work.append(source)
        say(f"cells left without loads: {len(dead)}")
    except (PatchError, OSError, KeyError) as error:
        say(f"cannot patch: {error}")
        say("FAIL")
        return 2

    # Insert each new flop into the chain list after its neighbour; the chain gains one inverting stage each
    chains = open(args.chains).read().splitlines()
    for register, neighbour, _ in stitched:
        escaped = neighbour.replace("[", "\\[").replace("]", "\\]")
        position = [index for index, line in enumerate(chains) if line.strip() == escaped]
        if len(position) != 1:
            say(f"cannot patch: {neighbour} is on {len(position)} chains")
            say("FAIL")
            return 2
        header = max(index for index, line in enumerate(chains[:position[0]]) if not line.startswith((" ", "#")))
        index, domain, length, inverted = chains[header].split()
        chains[header] = f"{index} {domain} {int(length) + 1} {1 - int(inverted)}"
        chains.insert(position[0] + 1, "  " + register.replace("[", "\\[").replace("]", "\\]"))
        say(f"chain {index}: {register} after {neighbour}, {int(length) + 1} flops")
    with open(args.chains_out, "w") as out:
        out.write("\n".join(chains) + "\n")

    # Write the patch as database commands
    with open(args.tcl, "w") as out:
        out.write("# Netlist patch of ECO 1, written by scripts/eco_netlist.py\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set eco_cells {}\n")
        nets = sorted({net for _, _, pins in cells for net in pins.values()})
        for net in nets:
            out.write(f"if {{[$block findNet {tcl_name(net)}] eq \"NULL\"}} {{ odb::dbNet_create $block {tcl_name(net)} }}\n")
        for name, master, pins in cells:
            out.write(f"\n# Add {name}\n")
            out.write(f"set master [[ord::get_db] findMaster {master}]\n")
            out.write(f"set inst [odb::dbInst_create $block $master {tcl_name(name)}]\n")
            out.write("lappend eco_cells $inst\n")
            for pin, net in sorted(pins.items()):
                out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]\n")
        out.write("\n# Move loads to the compare with the gap, to avail_seen, and to the new scan stages\n")
        for name, pin, net in moves:
            out.write(f"set iterm [[$block findInst {tcl_name(name)}] findITerm {pin}]\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [$block findNet {tcl_name(net)}]\n")
        out.write("set moved_nets [list " + " ".join(tcl_name(net) for net in sorted(touched)) + "]\n")
        for name in dead:
            out.write(f"odb::dbInst_destroy [$block findInst {tcl_name(name)}]\n")
        out.write(f"set checked_pins [list " + " ".join(
            tcl_name(f"{register}/D") + " " + tcl_name(f"{register}/SI") + " " + tcl_name(f"{following}/SI")
            for register, _, following in stitched) + "]\n")

    with open(args.report, "w") as out:
        out.write(f"start {args.start}\nsynth {args.synth}\n")
        out.write(f"registers_added {len(added)}\nregisters_dropped {len(dropped)}\n")
        out.write(f"cone_cells {len(carried)}\njoin_cells 3\ncells_added {len(cells)}\n")
        out.write(f"cells_swept {len(dead)}\nloads_moved {len(moves)}\njoin_net {equal}\n")
        out.write(f"nets_connected {len({net for _, _, pins in cells for net in pins.values()})}\n")
        for name, master, pins in cells:
            out.write(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")
        for name, pin, net in moves:
            out.write(f"moved {name}/{pin} to {net}\n")
        for register, neighbour, following in stitched:
            out.write(f"stitched {register} between {neighbour} and {following}\n")
        for name in dead:
            out.write(f"swept {name}\n")
    say(f"{len(cells)} cells to add, {len(moves)} loads to move, {len(dead)} cells to sweep; "
        f"written to {args.tcl} and {args.report}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
