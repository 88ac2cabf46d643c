"""Floorplan, SRAM row and pins."""

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.53
ASPECT_RATIO = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Core fixed at RTL freeze: 625 rows of 5,000 sites, sized for 53% from the frozen netlist. A later RTL change
# keeps it, and its netlist must fill it to 53% within a point.
CORE_WIDTH = 5000 * SITE_WIDTH
CORE_HEIGHT = 625 * ROW_HEIGHT
UTILIZATION_TOLERANCE = 0.01

# The die keeps the core's aspect ratio: 8 rows above and below, 64 sites left and right.
MARGIN_Y = 8 * ROW_HEIGHT
MARGIN_X = ASPECT_RATIO * MARGIN_Y

SRAM_MASTER = "fakeram_256x128"
PAIR_CHANNEL = 10.0
HALO = 4 * ROW_HEIGHT
MIN_GAP = 15.0

# Signal pins: M4 runs east-west, M5 north-south
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_LENGTH = 0.192
PIN_WIDTH = 0.024

# An SRAM's channel is the first number after 'map' or 'chan' in its
# hierarchical name, as in u_map_2.g_macro[1].u_sram.u_macro or
# gen_channel[2].u_map.u_sram_odd.u_ram. Within a channel the names sort
# even words first, and that macro goes west.
CHANNEL_PATTERN = re.compile(r"(?:map|chan)[a-z_]*\W*(\d+)", re.IGNORECASE)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, pitch, origin=0.0, up=False):
    steps = (value - origin) / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return origin + steps * pitch


def netlist_area(block):
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    return cell_area, macro_area


def order_srams(srams):
    """Group the SRAMs into pairs by channel, west to east."""
    by_channel = {}
    for inst in srams:
        match = CHANNEL_PATTERN.search(inst.getName())
        if not match:
            by_channel = None
            break
        by_channel.setdefault(int(match.group(1)), []).append(inst)
    if by_channel and all(len(pair) == 2 for pair in by_channel.values()):
        print(f"floorplan: SRAM channels from names: {sorted(by_channel)}")
        return [sorted(by_channel[channel], key=lambda inst: inst.getName())
                for channel in sorted(by_channel)]
    print("floorplan: no channel in the SRAM names, pairing them in name order")
    ordered = sorted(srams, key=lambda inst: inst.getName())
    return [ordered[index:index + 2] for index in range(0, len(ordered), 2)]


def spread(count, low, high, pitch_max, layer):
    """Centers of count pins on one edge, on tracks, centered in [low, high]."""
    offset, pitch = TRACK[layer]
    step = min(pitch_max, (high - low) / (count + 1))
    step = max(pitch, snap(step, pitch))
    start = snap((low + high) / 2 - step * (count - 1) / 2, pitch, offset)
    if start < low or start + step * (count - 1) > high:
        sys.exit(f"floorplan: {count} pins do not fit between {low:.2f} and {high:.2f} um")
    return [start + index * step for index in range(count)]


def bus(block, prefix):
    """Port names of one stream: valid, then user and data from the top bit down."""
    names = [term.getName() for term in block.getBTerms()]

    def bits(field):
        found = [name for name in names if re.fullmatch(rf"{prefix}_{field}(\[\d+\])?", name)]
        return sorted(found, key=lambda name: -int(re.search(r"\d+", name[len(prefix):]).group())
                      if "[" in name else 0)

    ordered = bits("tvalid") + bits("tuser") + bits("tdata")
    if not ordered:
        sys.exit(f"floorplan: no ports named {prefix}_*")
    return ordered


def main():
    source, target, report_path = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    run = design.evalTclString

    # Keep the frozen core and check the netlist's fill of it
    cell_area, macro_area = netlist_area(block)
    core_width = CORE_WIDTH
    core_height = CORE_HEIGHT
    fill = (cell_area + macro_area) / (core_width * core_height)
    if abs(fill - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit(f"floorplan: the netlist fills {100 * fill:.2f}% of the frozen core, outside "
                 f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die = (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)
    run("initialize_floorplan -site asap7sc7p5t"
        f" -die_area {{{' '.join(f'{value:.3f}' for value in die)}}}"
        f" -core_area {{{' '.join(f'{value:.3f}' for value in core)}}}")
    run(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

    # Place the SRAM row along the south edge of the core
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if not srams or len(srams) % 2:
        sys.exit(f"floorplan: expected SRAMs in pairs, found {len(srams)}")
    pairs = order_srams(srams)
    sram_width = microns(block, srams[0].getMaster().getWidth())
    sram_height = microns(block, srams[0].getMaster().getHeight())
    pair_width = 2 * sram_width + PAIR_CHANNEL
    west_pairs = len(pairs) // 2
    gap = core_width - len(pairs) * pair_width
    if gap < MIN_GAP:
        sys.exit(f"floorplan: the SRAM row leaves a gap of {gap:.1f} um, under {MIN_GAP} um")

    # Mirror the west macro of each pair, so that both pin edges face the channel between them
    placements = []
    for index, pair in enumerate(pairs):
        if index < west_pairs:
            pair_x = core[0] + index * pair_width
        else:
            pair_x = core[2] - (len(pairs) - index) * pair_width
        west_x = snap(pair_x, SITE_WIDTH, core[0], up=True)
        east_x = snap(pair_x + pair_width - sram_width, SITE_WIDTH, core[0])
        placements += [(pair[0], west_x, "MY", index), (pair[1], east_x, "R0", index)]
    gap_low = core[0] + west_pairs * pair_width
    gap_high = core[2] - (len(pairs) - west_pairs) * pair_width

    for inst, x, orient, channel in placements:
        inst.setOrient(orient)
        inst.setLocation(dbu(block, x), dbu(block, core[1]))
        inst.setPlacementStatus("FIRM")
        odb.dbBox_create(inst, *[dbu(block, HALO)] * 4)
        box = inst.getBBox()
        print(f"floorplan: channel {channel} {orient:2s} at ({microns(block, box.xMin()):.3f},"
              f" {microns(block, box.yMin()):.3f}) {inst.getName()}")

    # Place the pins from the data flow
    edges = {
        "west": bus(block, "s_smp"),
        "east": bus(block, "m_fft"),
        "north_west": bus(block, "s_eq"),
        "north_east": bus(block, "m_ers"),
    }
    # Put each chain's input and output side by side, west chains to the west
    chains = [[f"scan_in[{chain}]", f"scan_out[{chain}]"] for chain in range(8)]
    edges["south"] = sum(chains[:4], []) + ["scan_en", "clk", "rst_n"] + sum(chains[4:], [])

    # Sides keep clear of the SRAM row, and the south pins stay in its gap
    sram_top = core[1] + sram_height + HALO
    half = (core[0] + core[2]) / 2
    west_y = list(reversed(spread(len(edges["west"]), sram_top, core[3], 0.96, "M4")))
    east_y = list(reversed(spread(len(edges["east"]), sram_top, core[3], 0.96, "M4")))
    north_west_x = spread(len(edges["north_west"]), core[0], half, 1.92, "M5")
    north_east_x = spread(len(edges["north_east"]), half, core[2], 1.92, "M5")
    south_x = spread(len(edges["south"]), gap_low + HALO, gap_high - HALO, 0.96, "M5")
    inside = PIN_LENGTH / 2
    locations = {
        "west": ("M4", [(die[0] + inside, y) for y in west_y]),
        "east": ("M4", [(die[2] - inside, y) for y in east_y]),
        "north_west": ("M5", [(x, die[3] - inside) for x in north_west_x]),
        "north_east": ("M5", [(x, die[3] - inside) for x in north_east_x]),
        "south": ("M5", [(x, die[1] + inside) for x in south_x]),
    }
    placed = set()
    for edge, names in edges.items():
        layer, points = locations[edge]
        size = (PIN_LENGTH, PIN_WIDTH) if layer == "M4" else (PIN_WIDTH, PIN_LENGTH)
        for name, (x, y) in zip(names, points):
            if block.findBTerm(name) is None:
                sys.exit(f"floorplan: no port {name}")
            run(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status")
            placed.add(name)
        print(f"floorplan: {len(names)} pins on the {edge.replace('_', ' ')} edge on {layer}")
    missing = [term.getName() for term in block.getBTerms() if term.getName() not in placed
               and term.getSigType() not in ("POWER", "GROUND")]
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing)}")

    # Record the figures
    utilization = (cell_area + macro_area) / (core_width * core_height)
    lines = [
        f"standard cell area  {cell_area:10.1f} um2",
        f"macro area          {macro_area:10.1f} um2",
        f"core                {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.1f} um2)",
        f"die                 {die[2]:.3f} x {die[3]:.3f} um",
        f"aspect ratio        {core_width / core_height:.4f}",
        f"utilization         {100 * utilization:.2f} %",
        f"SRAM row gap        {gap_low:.3f} to {gap_high:.3f} um",
    ]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"floorplan: {line}" for line in lines))

    design.writeDb(target)


if __name__ == "__main__":
    main()
