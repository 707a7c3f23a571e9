# Scan chain stitching

import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
input_db, output_db, chain_file = sys.argv[1], sys.argv[2], sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chain_clocks = env["SCAN_CHAIN_CLOCKS"].split()
band = int(round(float(env["SCAN_BAND"]) * dbu))


def plain(name):
    return name.replace("\\", "")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Trace each clock through buffers and clock gates to its flip-flops
domain = {}
for clock in sorted(set(chain_clocks)):
    pending = [block.findBTerm(clock).getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if not iterm.isInputSignal():
                continue
            if master.startswith("sg13g2_sdf") and pin == "CLK":
                if inst.getName() in domain and domain[inst.getName()][0] != clock:
                    sys.exit("%s is clocked by both %s and %s" % (plain(inst.getName()), domain[inst.getName()][0], clock))
                domain[inst.getName()] = (clock, inst)
            elif "lgcp" in master and pin == "CLK" or re.match(r"sg13g2_(buf|inv)_", master):
                pending.append(output_net(inst))

# Leave the spare flip-flops off the chains, since their inputs are tied until an ECO takes one into use
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith("spare_")]
spares = sum(1 for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_sdf"))
print("stitch: %d spare flip-flops left off the chains" % spares)
unclocked = [plain(inst.getName()) for inst in flops if inst.getName() not in domain]
if unclocked:
    sys.exit("%d scan flip-flops are on no chain clock: %s" % (len(unclocked), " ".join(unclocked[:5])))
stitched = [plain(inst.getName()) for inst in flops if inst.findITerm("SCD").getNet() is not None]
if stitched:
    sys.exit("%d scan inputs are already connected: %s" % (len(stitched), " ".join(stitched[:5])))

# Pair every synchronizer's first stage with its second, so that no chain ends on a first stage and a first
# stage drives nothing but its second stage
following = {}
for inst in flops:
    match = re.fullmatch(r"(.*)\.stage1_reg", plain(inst.getName()))
    if not match:
        continue
    second = [other for other in flops if plain(other.getName()) == match.group(1) + ".stage2_reg"]
    if len(second) != 1:
        sys.exit("%s has no second stage" % plain(inst.getName()))
    following[inst.getName()] = second[0]
seconds = {inst.getName() for inst in following.values()}
print("synchronizers: %d first stages, each followed by its second stage" % len(following))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Order a group as a snake in horizontal bands, from the bottom up or from the top down
def snake(insts, upward):
    bands = {}
    for inst in insts:
        bands.setdefault(centre(inst)[1] // band, []).append(inst)
    order = []
    for index, key in enumerate(sorted(bands, reverse=not upward)):
        order.extend(sorted(bands[key], key=lambda inst: centre(inst)[0], reverse=index % 2 == 1))
    return order


# Find the pin channels between the SRAMs of each pair
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == env["SRAM_MASTER"]),
               key=lambda inst: -inst.getBBox().yMin())
column_right = max(inst.getBBox().xMax() for inst in srams)
channels = [(srams[index + 1].getBBox().yMax(), srams[index].getBBox().yMin()) for index in range(0, len(srams), 2)]


def channel_of(inst):
    x, y = centre(inst)
    for index, (bottom, top) in enumerate(channels):
        if x < column_right and bottom <= y < top:
            return index
    return None


# Order a clock's flip-flops along one path that never crosses an SRAM, then cut it into chains of equal length
# Each channel is run as a U from its mouth, out along its upper half and back along its lower half. The open
# area is cut into strips of equal count, each run up one half and down the other, so that a strip starts and
# ends at the bottom edge beside the next.
chains = [[] for _ in chain_clocks]
for clock in sorted(set(chain_clocks)):
    indices = [index for index, name in enumerate(chain_clocks) if name == clock]
    members = [inst for name, (owner, inst) in domain.items() if owner == clock and name not in seconds]
    path = []
    for index, (bottom, top) in enumerate(channels):
        lane = [inst for inst in members if channel_of(inst) == index]
        middle = (bottom + top) // 2
        path += sorted((inst for inst in lane if centre(inst)[1] >= middle), key=lambda inst: -centre(inst)[0])
        path += sorted((inst for inst in lane if centre(inst)[1] < middle), key=lambda inst: centre(inst)[0])
    open_area = sorted((inst for inst in members if channel_of(inst) is None), key=lambda inst: centre(inst))
    strips = len(indices) if len(open_area) > 100 * len(indices) else 1
    for count in range(strips):
        strip = open_area[len(open_area) * count // strips:len(open_area) * (count + 1) // strips]
        half = len(strip) // 2
        path += snake(strip[:half], True) + snake(strip[half:], False)
    order = []
    for inst in path:
        order.append(inst)
        if inst.getName() in following:
            order.append(following[inst.getName()])
    start = 0
    for count, index in enumerate(indices):
        end = len(order) * (count + 1) // len(indices)
        while 0 < end < len(order) and order[end - 1].getName() in following:
            end += 1
        chains[index] = order[start:end]
        start = end

# Check the chains
for index, chain in enumerate(chains):
    if not chain:
        sys.exit("chain %d is empty" % index)
    if chain[-1].getName() in following:
        sys.exit("chain %d ends on the first stage %s" % (index, plain(chain[-1].getName())))
    clocks = {domain[inst.getName()][0] for inst in chain}
    if clocks != {chain_clocks[index]}:
        sys.exit("chain %d mixes clocks %s" % (index, " ".join(sorted(clocks))))
if sum(len(chain) for chain in chains) != len(flops):
    sys.exit("the chains hold %d of %d flip-flops" % (sum(len(chain) for chain in chains), len(flops)))

# Connect scan_in, each Q to the next SCD, and the last Q to scan_out in place of its tie
for index, chain in enumerate(chains):
    previous = block.findBTerm("scan_in[%d]" % index).getNet()
    for inst in chain:
        inst.findITerm("SCD").connect(previous)
        previous = inst.findITerm("Q").getNet()
    port = block.findBTerm("scan_out[%d]" % index)
    tie_net = port.getNet()
    port.disconnect()
    if tie_net is not None:
        for iterm in tie_net.getITerms():
            if iterm.getInst().getMaster().getName() == "sg13g2_tielo" and tie_net.getITermCount() == 1:
                odb.dbInst_destroy(iterm.getInst())
                break
        if tie_net.getITermCount() == 0 and tie_net.getBTermCount() == 0:
            odb.dbNet_destroy(tie_net)
    port.connect(previous)
    length = 0
    for first, second in zip(chain, chain[1:]):
        (x0, y0), (x1, y1) = centre(first), centre(second)
        length += abs(x1 - x0) + abs(y1 - y0)
    print("chain %d on %-4s %5d flip-flops, %7.0f um between them, ends on %s"
          % (index, chain_clocks[index], len(chain), length / dbu, plain(chain[-1].getName())))

# Record the order for the shift simulation
with open(chain_file, "w") as handle:
    handle.write("chain\tposition\tinstance\n")
    for index, chain in enumerate(chains):
        for position, inst in enumerate(chain):
            handle.write("%d\t%d\t%s\n" % (index, position, plain(inst.getName())))
print("STAGE stitch: %d flip-flops on %d chains, order in %s" % (len(flops), len(chains), chain_file))
design.writeDb(output_db)
