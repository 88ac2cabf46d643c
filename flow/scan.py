"""Scan flop swap and chain stitching."""

import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")


def port_net(block, name, create=False):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"scan: no port {name}")
    net = term.getNet()
    if net is None and create:
        net = odb.dbNet_create(block, f"{name}_net")
        term.connect(net)
    return term, net


def swap(block):
    """Replace each DFFHQN by the SDFH of the same drive, shift enable on scan_en."""
    _, scan_enable = port_net(block, "scan_en", create=True)
    swapped = 0
    others = []
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = FLOP.fullmatch(master.getName())
        if not match:
            if master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG") \
                    and not SCAN_FLOP.fullmatch(master.getName()):
                others.append(f"{inst.getName()} ({master.getName()})")
            continue
        scan_master = block.getDataBase().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan_master is None:
            sys.exit(f"scan: no scan twin for {master.getName()}")
        # swapMaster refuses a master with more pins, so the flop is made again under its own name
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None}
        odb.dbInst_destroy(inst)
        inst = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            inst.findITerm(pin).connect(net)
        inst.findITerm("SE").connect(scan_enable)
        swapped += 1
    if others:
        sys.exit(f"scan: {len(others)} flops without a scan twin, first: {others[0]}")
    print(f"scan: {swapped} flops swapped to SDFH, shift enable on scan_en")


def clock_group(inst):
    """The clock gate or port that clocks a flop, through any buffers.

    The two flops of a spare group (flow/spares.py) are a group of their own: their clocks come from the clock
    port, and as part of the port's group they would be chained across the whole block.
    """
    if inst.getName().startswith("spare_g"):
        return inst.getName().rsplit("_", 1)[0]
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        if list(net.getBTerms()):
            return "clock port"
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            break
        cell = driver.getInst()
        if not re.match(r"(BUF|INV|CKINV|HB)", cell.getMaster().getName()):
            return cell.getName()
        net = cell.findITerm("A").getNet()
    sys.exit(f"scan: no clock source found for {inst.getName()}")


def on_trunk(block, group, cache):
    """Whether a clock group hangs on the trunk: ungated, a spare group, or under a gate clocked from the port.

    A flop under a gate that another gate clocks (a nested gate) is not: the port balance (flow/port_clock.tcl)
    neither raises such a gate nor gives its flops a leaf buffer above it.
    """
    if group == "clock port" or group.startswith("spare_g"):
        return True
    if group not in cache:
        gate = block.findInst(group)
        if gate is None or gate.findITerm("CLK") is None:
            sys.exit(f"scan: clock group {group} has no gate with a clock pin")
        cache[group] = clock_group(gate) == "clock port"
    return cache[group]


def trunk_ends(block, members, owner, cache):
    """A chain's flops with its first and last on the trunk: the nearest such flop moves to an end that is not.

    The first and last flops of a chain are port registers (scan_in, scan_out), which sign-off holds within
    47.05 ps of the mean clock arrival, so they must be flops that the port balance can move.
    """
    trunk = [on_trunk(block, owner[id(item)], cache) for item in members]
    if not any(trunk):
        sys.exit(f"scan: no flop of the chain from {members[0][0].getName()} hangs on the trunk")
    members = list(members)
    if not trunk[-1]:
        last = max(index for index, flag in enumerate(trunk) if flag)
        members.append(members.pop(last))
        trunk.append(trunk.pop(last))
    if not trunk[0]:
        first = min(index for index, flag in enumerate(trunk) if flag)
        if first == len(members) - 1 and len(members) > 1 and sum(trunk) == 1:
            sys.exit(f"scan: the chain from {members[0][0].getName()} has one flop on the trunk for both ends")
        members.insert(0, members.pop(first))
    return members


def group_order(members):
    """Columns 10 um wide, up one and down the next."""
    column = {id(item): int(item[1] // 10.0) for item in members}
    return sorted(members, key=lambda item: (column[id(item)],
                                             item[2] if column[id(item)] % 2 == 0 else -item[2]))


def remove_dangling(block, net):
    """Remove a net that nothing reads, its drivers, and so on back to the tie cell."""
    while net is not None and not list(net.getBTerms()) \
            and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        inputs = []
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            inputs += [pin.getNet() for pin in inst.getITerms()
                       if pin.isInputSignal() and pin.getNet() is not None]
            print(f"scan: removing {inst.getName()} ({inst.getMaster().getName()})")
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = inputs[0] if len(inputs) == 1 else None


def port_buffer_output(net):
    """The output net of the buffer that an input port alone drives, or the port's own net."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and re.match(r"BUF", loads[0].getInst().getMaster().getName()):
        output = loads[0].getInst().findITerm("Y").getNet()
        if output is not None and not any(iterm.isInputSignal() for iterm in output.getITerms()):
            return output
    return net


def port_buffer_free_input(net):
    """The unconnected input of the buffer that drives an output port, if it has one."""
    if net is None:
        return None
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None and re.match(r"BUF", driver.getInst().getMaster().getName()):
        buffer_input = driver.getInst().findITerm("A")
        if buffer_input.getNet() is None:
            return buffer_input
    return None


def stitch(block, report_path):
    """Eight chains of equal length over the clock-gated groups, from scan_in[i] to scan_out[i]."""
    flops = []
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        if SCAN_FLOP.fullmatch(inst.getMaster().getName()):
            box = inst.getBBox()
            flops.append((inst, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if len(flops) < CHAINS:
        sys.exit(f"scan: only {len(flops)} scan flops")

    # Keep each clock-gated group together
    # Flops under one gate share a branch of the tree, so a chain that stays inside a group needs little hold
    # repair in shift, where one that hops between groups meets their full skew (R09: 11,718 hold buffers on
    # 4,227 such hops). Groups are ordered in eight vertical stripes by their centroid, up one stripe and down
    # the next, and each chain takes an equal share of the sequence, with a flop on the trunk at each end.
    groups = {}
    for item in flops:
        groups.setdefault(clock_group(item[0]), []).append(item)
    die = block.getDieArea()
    stripe_width = (die.xMax() - die.xMin()) / dbu / CHAINS
    centres = {}
    for name, members in groups.items():
        x = sum(item[1] for item in members) / len(members)
        y = sum(item[2] for item in members) / len(members)
        stripe = min(CHAINS - 1, int(x // stripe_width))
        centres[name] = (stripe, y if stripe % 2 == 0 else -y, name)
    sequence = []
    for name in sorted(groups, key=lambda name: centres[name]):
        sequence += group_order(groups[name])
    owner = {id(item): name for name, members in groups.items() for item in members}
    chains = []
    start = 0
    cache = {}
    for chain in range(CHAINS):
        length = len(flops) // CHAINS + (chain < len(flops) % CHAINS)
        chains.append(trunk_ends(block, sequence[start:start + length], owner, cache))
        start += length
    sequence = [item for members in chains for item in members]
    hops = sum(owner[id(first)] != owner[id(second)] for first, second in zip(sequence, sequence[1:]))
    print(f"scan: {len(flops)} flops in {len(groups)} clock groups, {hops} hops between groups")

    tie_nets = set()
    lines = []
    for chain in range(CHAINS):
        members = chains[chain]

        # Run the chain from its input port through every flop
        # Once the ports are buffered (a restitch), the chain starts behind the input port's buffer.
        _, previous = port_net(block, f"scan_in[{chain}]", create=True)
        previous = port_buffer_output(previous)
        for inst, _, _ in members:
            scan_input = inst.findITerm("SI")
            if scan_input.getNet() is not None:
                sys.exit(f"scan: {inst.getName()} is already on a chain")
            scan_input.connect(previous)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"scan_{chain}_{inst.getId()}"))
            previous = output.getNet()

        # Move the output port from its tie-low onto the last flop
        # Once the ports are buffered (a restitch), the last flop drives the output port's buffer.
        term, tied = port_net(block, f"scan_out[{chain}]")
        buffer = port_buffer_free_input(tied)
        if buffer is not None:
            buffer.connect(previous)
            lines.append(f"chain {chain} scan_in[{chain}] -> scan_out[{chain}] {len(members)} flops")
            lines += [f"  {inst.getName()}" for inst, _, _ in members]
            print(f"scan: chain {chain} has {len(members)} flops")
            continue
        if tied is not None:
            term.disconnect()
            tie_nets.add(tied.getName())
        term.connect(previous)

        lines.append(f"chain {chain} scan_in[{chain}] -> scan_out[{chain}] {len(members)} flops")
        lines += [f"  {inst.getName()}" for inst, _, _ in members]
        print(f"scan: chain {chain} has {len(members)} flops")

    # Remove the tie cells and buffers that drove only the scan outputs
    for name in tie_nets:
        remove_dangling(block, block.findNet(name))

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def unstitch(block):
    """Take every flop off its chain: scan inputs and outputs free, the chain's own nets and buffers removed."""
    unstitched = 0
    loose = set()
    for inst in block.getInsts():
        if not SCAN_FLOP.fullmatch(inst.getMaster().getName()):
            continue
        scan_input = inst.findITerm("SI")
        net = scan_input.getNet()
        if net is not None:
            scan_input.disconnect()
            loose.add(net.getName())
            unstitched += 1
    # An output port's buffer stays, its input freed; an input port's buffer stays, its output left reading nothing
    for chain in range(CHAINS):
        term, net = port_net(block, f"scan_out[{chain}]")
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
        if driver is not None and re.match(r"BUF", driver.getInst().getMaster().getName()):
            buffer_input = driver.getInst().findITerm("A")
            loose.add(buffer_input.getNet().getName())
            buffer_input.disconnect()
        elif net is not None:
            term.disconnect()
            loose.add(net.getName())
    # A net that now reads nothing loses its buffers back to the flop or port that drives it, and a net that scan
    # made (scan_*) is removed; a flop's own output net stays
    removed = 0
    for name in sorted(loose):
        net = block.findNet(name)
        while net is not None and not list(net.getBTerms()) \
                and not any(iterm.isInputSignal() for iterm in net.getITerms()):
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            cell = driver.getInst() if driver is not None else None
            if cell is not None and re.match(r"(BUF|HB)", cell.getMaster().getName()):
                upstream = cell.findITerm("A").getNet()
                if upstream is not None and list(upstream.getBTerms()):
                    break
                odb.dbInst_destroy(cell)
                odb.dbNet_destroy(net)
                removed += 1
                net = upstream
                continue
            if net.getName().startswith("scan_"):
                for iterm in list(net.getITerms()):
                    iterm.disconnect()
                odb.dbNet_destroy(net)
            break
    print(f"scan: {unstitched} flops taken off their chains, {removed} chain buffers removed")


def main():
    step, source, target = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    if step == "swap":
        swap(block)
    elif step == "stitch":
        stitch(block, sys.argv[4])
    elif step == "restitch":
        # After the clock gates are split (flow/clock_gates.tcl), each copy's flops form a group of their own
        unstitch(block)
        stitch(block, sys.argv[4])
    else:
        sys.exit(f"scan: unknown step {step}")
    design.writeDb(target)


if __name__ == "__main__":
    main()
