# Floorplan and scan targets

import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__, *sys.argv[1:]])

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TILE_INNER = ["ctl_in", "key_in", "val_in", "prob_in", "chain_in", "part_out", "store_out"]
TILE_OUTER = ["ctl_out", "key_out", "val_out", "prob_out", "chain_out", "part_in", "store_in"]
TILE_SOUTH = ["clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]
TOP_SIDES = {
    "north": ["in_valid", "in_kind", "in_last", "in_data", "in_scale", "in_credit"],
    "south": ["out_valid", "out_last", "out_data", "out_ready", "clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"],
    "west": ["ring_in_valid", "ring_in_data", "scan_in"],
    "east": ["ring_out_valid", "ring_out_data", "scan_out"],
}
WEST_TILES = ["u_tile_w3", "u_tile_w2", "u_tile_w1", "u_tile_w0"]
EAST_TILES = ["u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"]
SCAN_CHAINS = 8
TILE_UTILIZATION = (55.0, 62.0)
SLVT_MAX = 25.0
CHANNEL_MAX = 10.0
# Pin channels between memory columns, and the strip kept free beside each
# memory's halo on its pin edge (pin_channel_free in the top's settings)
GROUP_MEMORY = "fakeram7_64x256"
PIN_CHANNEL_MAX = 40.0
PIN_CHANNEL_FREE = 3.0
HALO_X = 2.16
# Fill goes in after routing and is left out of the cell figures and keep-outs.
FILL_PREFIXES = ("FILLER", "DECAP")

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def microns(value):
    return value / block.getDbUnitsPerMicron()


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    return pins[0].getBBox()


def pin_layer(bterm):
    return bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(sides, top_layer):
    die = block.getDieArea()
    wrong = []
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        expected = [side for side, buses in sides.items() if base_name(bterm.getName()) in buses]
        if [side_of(box, die)] != expected:
            wrong.append(f"{bterm.getName()} on {side_of(box, die)}")
        if LAYERS.index(pin_layer(bterm)) > LAYERS.index(top_layer):
            high.append(bterm.getName())
    check(not wrong, f"every signal pin is on its edge ({', '.join(wrong[:4])})")
    check(not high, f"signal pins lie on {top_layer} or below ({', '.join(high[:4])})")


def check_supply_layers(top_supply_layer):
    used = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    used.add(box.getTechLayer().getName())
    too_high = sorted(layer for layer in used if LAYERS.index(layer) > LAYERS.index(top_supply_layer))
    check(used and not too_high, f"supply straps on {', '.join(sorted(used))}, none above {top_supply_layer}")


def check_cells():
    core = block.getCoreArea()
    occupied = 0
    cells = 0
    slvt = 0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        occupied += master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        cells += 1
        slvt += master.getName().endswith("_ASAP7_75t_SL")
    check(not unplaced, f"every instance is placed ({len(unplaced)} not)")
    utilization = 100.0 * occupied / core.area()
    share = 100.0 * slvt / max(cells, 1)
    check(share <= SLVT_MAX, f"SLVT is {share:.1f}% of {cells} cells, at most {SLVT_MAX}%")
    return utilization


def check_keepouts():
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getName().startswith(FILL_PREFIXES):
            continue
        box = inst.getBBox()
        for keepout in macros + blockages:
            if box.xMin() < keepout.xMax() and box.xMax() > keepout.xMin() and box.yMin() < keepout.yMax() and box.yMax() > keepout.yMin():
                inside.append(inst.getName())
                break
    check(not inside, f"no cell lies on a macro or a placement blockage ({', '.join(inside[:4])})")


def check_pin_channels(rams):
    """Each key or value memory's pin edge that faces the other column of its
    group across a pin channel has a placement blockage over the channel's
    uncounted width beside its halo, and the channel's counted middle is
    left open."""
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    free = int(round(PIN_CHANNEL_FREE * 1000))
    halo = int(round(HALO_X * 1000))
    group = [ram for ram in rams if ram.getMaster().getName() == GROUP_MEMORY]
    edges, open_edges, closed = 0, [], []
    for ram in group:
        box = ram.getBBox()
        pins_east = ram.getOrient() == "MY"
        facing = [other for other in group if other is not ram and other.getBBox().yMin() == box.yMin()
                  and 0 < (other.getBBox().xMin() - box.xMax() if pins_east else box.xMin() - other.getBBox().xMax())
                  <= PIN_CHANNEL_MAX * 1000]
        if not facing:
            continue
        edges += 1
        if pins_east:
            left, right = box.xMax() + halo, box.xMax() + halo + free
            middle = (right, facing[0].getBBox().xMin() - halo - free)
        else:
            left, right = box.xMin() - halo - free, box.xMin() - halo
            middle = (facing[0].getBBox().xMax() + halo + free, left)
        covered = any(b.xMin() <= left + 1 and b.xMax() >= right - 1 and b.yMin() <= box.yMin() and b.yMax() >= box.yMax()
                      for b in blockages)
        if not covered:
            open_edges.append(ram.getName())
        if any(b.xMin() < middle[1] - 1 and b.xMax() > middle[0] + 1 and b.yMin() < box.yMax() and b.yMax() > box.yMin()
               for b in blockages):
            closed.append(ram.getName())
    check(edges > 0 and not open_edges,
          f"{edges} memory pin edges on a pin channel, each with {PIN_CHANNEL_FREE} um kept free beside its halo"
          f" ({', '.join(open_edges[:3])})")
    check(edges > 0 and not closed, f"the pin channels' counted middle is free of blockages ({', '.join(closed[:3])})")


def is_buffer(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_scan_gate(inst):
    """An AND gate that holds a chain's scan_out low while scan_en is low."""
    return inst.getMaster().getName().startswith("AND2x") and any(
        iterm.isInputSignal() and source_port(iterm.getNet()) == "scan_en" for iterm in inst.getITerms())


def next_element(net):
    """The scan flops, tile pins and ports that a chain net feeds, through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SI" or (inst.getMaster().getName() == "attn_tile" and name.startswith("scan_in")):
            found.append(iterm)
        elif is_buffer(inst) and iterm.isInputSignal():
            found.extend(next_element(inst.findITerm("Y").getNet()))
    return found


def ends_at(net, chain, gates=0):
    """The scan_en gates between a net and scan_out[chain] through buffers, or None where it does not reach it."""
    if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
        return gates
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and (is_buffer(inst) or is_scan_gate(inst)):
            found = ends_at(inst.findITerm("Y").getNet(), chain, gates + is_scan_gate(inst))
            if found is not None:
                return found
    return None


def source_port(net):
    """The input port that drives a net through buffers, if any."""
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            return None
        net = drivers[0].findITerm("A").getNet()
    return None


def trace_chain(chain):
    """Walk a chain from its scan_in port and return its flops and tile hops, or an error."""
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        return None, "no scan_in port net"
    net = port.getNet()
    flops = []
    hops = []
    clocks = set()
    for _ in range(100000):
        gates = ends_at(net, chain)
        if gates is not None:
            return (flops, hops, clocks, gates), None
        loads = next_element(net)
        if len(loads) != 1:
            return None, f"net {net.getName()} feeds {len(loads)} chain elements"
        iterm = loads[0]
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
            clocks.add(clock_port(inst.findITerm("CLK")))
            net = inst.findITerm("QN").getNet()
        else:
            hops.append(inst.getName())
            net = inst.findITerm(f"scan_out[{chain}]").getNet()
        if net is None:
            return None, f"chain stops at {inst.getName()}"
    return None, "chain does not end"


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def check_scan(hops_west, hops_east, ring_chain):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")
    enables = [inst.getName() for inst in scan_flops if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not enables, f"every scan enable is on scan_en ({len(enables)} not)")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    held = [inst.getName() for inst in gates if source_port(inst.findITerm("SE").getNet()) != "test_mode"]
    check(not held, f"every clock gate's SE is on test_mode ({len(held)} of {len(gates)} not)")
    seen = {}
    chains = list(range(SCAN_CHAINS)) + ([ring_chain] if ring_chain is not None else [])
    for chain in chains:
        result, error = trace_chain(chain)
        if error:
            check(False, f"chain {chain}: {error}")
            continue
        flops, hops, clocks, gates = result
        for flop in flops:
            seen[flop.getName()] = seen.get(flop.getName(), 0) + 1
        expected = [] if chain == ring_chain else hops_west + hops_east
        check(hops == expected, f"chain {chain} passes {' '.join(hops) or 'no tile'}")
        check(len(clocks) == 1, f"chain {chain}: {len(flops)} flops on one clock ({', '.join(map(str, clocks))})")
        own_end = chain == ring_chain or not hops_east
        check(gates == own_end, f"chain {chain} leaves through {gates} scan_en gates ({int(own_end)} expected)")
        if flops:
            last = flops[-1].getName()
            check("first_stage" not in last, f"chain {chain} ends on {last}, not a synchroniser's first stage")
    missing = [inst.getName() for inst in scan_flops if seen.get(inst.getName()) != 1]
    check(not missing, f"every scan flop is in exactly one chain ({len(missing)} not)")
    return len(seen)


def limits(level):
    with open(f"signoff/{level}.limits.toml", "rb") as file:
        return tomllib.load(file)


def check_tile():
    die = block.getDieArea()
    sides = {"east": TILE_INNER, "west": TILE_OUTER, "south": TILE_SOUTH}
    routing = limits("attn_tile")["routing"]
    check_pins(sides, routing["top_layer"])
    check_supply_layers(routing["top_supply_layer"])
    supply_pins = {pin_layer(bterm) for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    check(supply_pins == {routing["top_supply_layer"]}, f"supply pins on {', '.join(sorted(supply_pins))}")
    heights = {}
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is not None and side_of(box, die) in ("east", "west"):
            heights.setdefault(box.yMin(), []).append(bterm.getName())
    unpaired = [names for names in heights.values() if len(names) != 2]
    check(not unpaired, f"each inner pin faces its outer partner ({len(unpaired)} heights unpaired)")
    utilization = check_cells()
    low, high = TILE_UTILIZATION
    check(low <= utilization <= high, f"utilization {utilization:.1f}%, within {low} to {high}%")
    check_keepouts()
    check_scan([], [], None)


def check_top():
    die = block.getDieArea()
    routing = limits("attn_top")["routing"]
    check_pins(TOP_SIDES, routing["top_layer"])
    check_supply_layers(routing["top_supply_layer"])
    width, height = microns(die.dx()), microns(die.dy())
    check(6.5 <= width / height <= 8.0, f"outline {width:.1f} x {height:.1f} um, {width / height:.2f}:1")
    third = [die.xMin() + die.dx() / 3, die.xMin() + 2 * die.dx() / 3]
    middle = [bterm.getName() for bterm in block.getBTerms() if side_of(pin_box(bterm), die) in ("north", "south")
              and not third[0] <= pin_box(bterm).xMin() <= third[1]]
    check(not middle, f"north and south pins lie in the middle third ({', '.join(middle[:4])})")
    tiles = [block.findInst(name) for name in WEST_TILES + EAST_TILES]
    check(None not in tiles, "all eight tiles are in the layout")
    if None in tiles:
        return
    orientations = [tile.getOrient() for tile in tiles]
    check(orientations == ["R0"] * 4 + ["MY"] * 4, f"west tiles R0 and east tiles MY ({' '.join(orientations)})")
    boxes = [tile.getBBox() for tile in tiles]
    row = all(box.yMin() == boxes[0].yMin() for box in boxes)
    check(row, "the tiles stand in one row")
    gaps = [microns(right.xMin() - left.xMax()) for left, right in zip(boxes[:3], boxes[1:4])]
    gaps += [microns(right.xMin() - left.xMax()) for left, right in zip(boxes[4:7], boxes[5:8])]
    check(all(0 < gap <= CHANNEL_MAX for gap in gaps), f"channels between tiles {min(gaps):.2f} to {max(gaps):.2f} um")
    center = (boxes[3].xMax(), boxes[4].xMin())
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram7")]
    check(len(rams) == 12, f"{len(rams)} memories, twelve planned")
    facing = []
    for ram in rams:
        box = ram.getBBox()
        inside = center[0] <= box.xMin() and box.xMax() <= center[1]
        pins_east = ram.getOrient() == "MY"
        neighbours = [other.getBBox() for other in rams if other is not ram and other.getBBox().yMin() < box.yMax()
                      and other.getBBox().yMax() > box.yMin()]
        if pins_east:
            space = min([other.xMin() for other in neighbours if other.xMin() >= box.xMax()] + [center[1]]) - box.xMax()
        else:
            space = box.xMin() - max([other.xMax() for other in neighbours if other.xMax() <= box.xMin()] + [center[0]])
        if not inside or ram.getOrient() not in ("R0", "MY") or microns(space) < 10.0:
            facing.append(f"{ram.getName()} {ram.getOrient()} {microns(space):.1f} um")
    check(not facing, f"memories lie in the center with their pin edge on a channel ({'; '.join(facing[:3])})")
    check_pin_channels(rams)
    check_cells()
    check_keepouts()
    check_scan(WEST_TILES, EAST_TILES, SCAN_CHAINS)


if len(sys.argv) not in (2, 3) or sys.argv[1] not in ("attn_tile", "attn_top"):
    sys.exit("usage: check_floorplan.py attn_tile|attn_top [DATABASE, by default build/LEVEL/4_place.odb]")
level = sys.argv[1]
database = sys.argv[2] if len(sys.argv) == 3 else os.environ.get("CHECK_DATABASE", f"build/{level}/4_place.odb")
print(f"check_floorplan: reading {database}")
if not os.path.exists(database):
    sys.exit(f"check_floorplan: FAIL {database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
if block.getName() != level:
    sys.exit(f"check_floorplan: FAIL {database} holds {block.getName()}, not {level}")
check_tile() if level == "attn_tile" else check_top()
print(f"check_floorplan: {level} {'passes' if not failures else f'fails {len(failures)} checks'}")
sys.exit(1 if failures else 0)
