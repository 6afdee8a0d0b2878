import argparse
import csv
import os
import re
import sys

from scan_shift import Failure, net_name, read_netlist, read_rows

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
MAX_DEPTH = 64


def bus_nets(text, width):
    """Nets of a pin connection, least significant bit first."""
    text = text.strip()
    nets = [net_name(part) for part in text.strip("{}").split(",")] if text.startswith("{") else [net_name(text)]
    if len(nets) != width:
        raise Failure(f"a connection of {len(nets)} nets where the port has {width} bits: {text[:80]}")
    return list(reversed(nets))


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.block_outputs = {}
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                self.add_block(name, master, pins)
                continue
            for pin, net in pins.items():
                if net and pin not in OUTPUT_PINS:
                    self.loads.setdefault(self.find(net_name(net)), []).append((name, pin))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    # A partition pin of a bus is named by its bit, such as scan_in[2].
    def add_block(self, name, master, pins):
        ports = self.blocks[master].module.ports
        for pin, text in pins.items():
            direction, msb, lsb = ports[pin]
            width = 1 if msb is None else abs(msb - lsb) + 1
            for bit, net in enumerate(bus_nets(text, width)):
                label = pin if msb is None else f"{pin}[{min(msb, lsb) + bit}]"
                if direction == "output":
                    self.block_outputs[(name, label)] = net
                elif net:
                    self.loads.setdefault(self.find(net), []).append((name, label))

    # Scan loads of a net, through buffers and inverters, each with the number
    # of inverters passed on the way
    def scan_loads(self, net, ends, depth=0):
        found = []
        if self.find(net) in ends:
            found.append(("port", ends[self.find(net)], 0))
        for name, pin in self.loads.get(self.find(net), []):
            master, pins = self.module.instances[name]
            if re.match(r"SDF[HL]x", master) and pin == "SI":
                found.append(("flop", name, 0))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", name, 0))
            elif master.startswith("AND2") and name.startswith("scan_out_gate") and pin == "A":
                found.append(("gate", name, 0))
            elif master in self.blocks and pin.startswith("scan_in["):
                found.append(("partition", (name, pin), 0))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and "Y" in pins and depth < MAX_DEPTH:
                inverts = 1 if master.startswith("INV") else 0
                for kind, target, count in self.scan_loads(net_name(pins["Y"]), ends, depth + 1):
                    found.append((kind, target, count + inverts))
        return found


def trace(netlist, bit, partition_chains, level):
    """The chain of scan_in[bit]: rows of (name, kind, master, inverted at its input)."""
    module = netlist.module
    ends = {netlist.find(f"scan_out[{index}]"): f"scan_out[{index}]"
            for index in range(scan_width(module, "scan_out"))}
    rows = [(f"scan_in[{bit}]", "scan_in", "", 0)]
    net = f"scan_in[{bit}]"
    inverted = 0
    seen = set()
    while True:
        found = netlist.scan_loads(net, ends)
        if len(found) != 1:
            raise Failure(f"{level} chain {bit}: {len(found)} scan loads after {rows[-1][0]}")
        kind, target, count = found[0]
        inverted = (inverted + count) % 2
        if kind == "port":
            if target != f"scan_out[{bit}]":
                raise Failure(f"{level} chain {bit}: ends on {target}")
            rows.append((target, "scan_out", "", inverted))
            return rows
        if kind == "partition":
            instance, pin = target
            master = module.instances[instance][0]
            inner = partition_chains[master][int(pin[len("scan_in["):-1])]
            for name, inner_kind, inner_master, inner_inverted in inner[1:-1]:
                rows.append((f"{instance}/{name}", inner_kind, inner_master, (inverted + inner_inverted) % 2))
            inverted = (inverted + inner[-1][3]) % 2
            net = netlist.block_outputs[(instance, pin.replace("scan_in", "scan_out"))]
            continue
        name = target
        if name in seen:
            raise Failure(f"{level} chain {bit}: loop at {name}")
        seen.add(name)
        master, pins = module.instances[name]
        if kind == "gate":
            net = net_name(pins.get("Y", ""))
            continue
        rows.append((name, kind, master, inverted))
        if kind == "flop":
            output = "QN" if "QN" in pins else "Q"
            inverted = (inverted + (output == "QN")) % 2
        else:
            output = "Q"
        net = net_name(pins.get(output, ""))


def scan_width(module, port):
    direction, msb, lsb = module.ports.get(port, (None, None, None))
    if direction is None:
        raise Failure(f"{module.name} has no port {port}")
    return 1 if msb is None else abs(msb - lsb) + 1


def trace_level(netlist, level, partition_chains):
    return {bit: trace(netlist, bit, partition_chains, level)
            for bit in range(scan_width(netlist.module, "scan_in"))}


# The flow's order file lists the level's own cells of each chain it stitched.
def compare_order(chains, order_file, level):
    listed = {}
    for row in read_rows(order_file, ["chain", "position", "instance", "master", "clock_net"]):
        listed.setdefault(int(row["chain"]), []).append((int(row["position"]), net_name(row["instance"].replace("\\", ""))))
    misses = []
    for bit, rows in chains.items():
        own = [name for name, kind, master, inverted in rows if kind in ("flop", "lockup") and "/" not in name]
        expected = [name for position, name in sorted(listed.get(bit, []))]
        if own != expected:
            index = next((i for i, (a, b) in enumerate(zip(own, expected)) if a != b), min(len(own), len(expected)))
            misses.append(f"{level} chain {bit}: cell {index} is {own[index] if index < len(own) else 'the chain end'}, "
                          f"the order file has {expected[index] if index < len(expected) else 'the chain end'}")
    missing = set(listed) - set(chains)
    if missing:
        misses.append(f"{level}: the order file lists chains {sorted(missing)} that the netlist lacks")
    return misses


def unchained_flops(netlist, chains):
    stitched = {name for rows in chains.values() for name, kind, master, inverted in rows if kind == "flop"}
    return sorted(name for name, (master, pins) in netlist.module.instances.items()
                  if re.match(r"SDF[HL]x", master) and name not in stitched)


def write_chains(chains, level, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "chains.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "flops", "lockups", "inverted_at_scan_out"])
        for bit, rows in sorted(chains.items()):
            writer.writerow([bit, rows[0][0], rows[-1][0], sum(row[1] == "flop" for row in rows),
                             sum(row[1] == "lockup" for row in rows), rows[-1][3]])
    for bit, rows in sorted(chains.items()):
        with open(os.path.join(out, f"{level}_chain_{bit}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["position", "name", "kind", "master", "inverted_at_input"])
            for position, row in enumerate(rows):
                writer.writerow([position, *row])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="the flow's scan_order.csv of the level")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "ORDER"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        partitions = {}
        partition_chains = {}
        misses = []
        for module_name, netlist_path, order_file in args.partition:
            modules = read_netlist(netlist_path)
            if module_name not in modules:
                raise Failure(f"{netlist_path}: no module {module_name}")
            partitions[module_name] = Netlist(modules[module_name], {})
            partition_chains[module_name] = trace_level(partitions[module_name], module_name, {})
            misses += compare_order(partition_chains[module_name], order_file, module_name)

        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise Failure(f"{args.netlist}: no module {args.level}")
        netlist = Netlist(modules[args.level], partitions)
        chains = trace_level(netlist, args.level, partition_chains)
        misses += compare_order(chains, args.order, args.level)
        loose = unchained_flops(netlist, chains)
        if loose:
            misses.append(f"{args.level}: {len(loose)} scan flops on no chain, first {loose[0]}")
    except (Failure, KeyError, ValueError) as error:
        print(f"FAIL scan {args.level}: {error}")
        return 1

    for miss in misses:
        print(f"FAIL scan {miss}")
    if misses:
        return 1
    write_chains(chains, args.level, args.out)
    flops = sum(row[1] == "flop" for rows in chains.values() for row in rows)
    lockups = sum(row[1] == "lockup" for rows in chains.values() for row in rows)
    orders = ", ".join([args.order] + [order for module_name, netlist_path, order in args.partition])
    print(f"PASS scan {args.level}: {len(chains)} chains traced in {args.netlist}, {flops} flops and {lockups} lockups, "
          f"in the order of {orders}; written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
