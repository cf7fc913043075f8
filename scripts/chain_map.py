#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from collections import defaultdict

PIPES = ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"]
CHAINS = 8


# NETLIST READING

def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def statements(text):
    statement = []
    for word in tokens(text):
        if word == ";":
            yield statement
            statement = []
        elif word in ("endmodule",):
            statement = []
        else:
            statement.append(word)


def net_list(words):
    """Nets of a pin connection, most significant bit first."""
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            nets.append(f"{word}[{words[index + 2]}]")
            index += 4
            continue
        nets.append(word)
        index += 1
    return nets


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> list of bits, most significant first
        self.instances = {}    # instance -> (cell, {pin: [nets]})
        self.sinks = defaultdict(list)   # net -> [(instance, pin, bit)]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1]) if statement[1] == top else None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout"):
            if statement[1] == "[":
                msb, lsb = int(statement[2]), int(statement[4])
                bits = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                for name in statement[6:]:
                    if name != ",":
                        module.ports[name] = [f"{name}[{bit}]" for bit in bits]
            else:
                for name in statement[1:]:
                    if name != ",":
                        module.ports[name] = [name]
            continue
        if head in ("wire", "assign", "reg", "supply0", "supply1"):
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not traced")
            continue
        cell, instance = statement[0], statement[1]
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_list(body[start:end])
                index = end + 1
            else:
                index += 1
        module.instances[instance] = (cell, pins)
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                module.sinks[net].append((instance, pin, bit))
    if module is None:
        raise SystemExit(f"{path}: no module {top}")
    return module


# CHAIN TRACING

def passing(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return None


def comes_from(module, net, port):
    """True if a net is the port's own net or is driven from it through buffers."""
    if not hasattr(module, "buffer_inputs"):
        module.buffer_inputs = {}
        for cell, pins in module.instances.values():
            if passing(cell) == "buffer" and "Y" in pins and "A" in pins:
                module.buffer_inputs[pins["Y"][0]] = pins["A"][0]
    for _ in range(32):
        if net == port:
            return True
        if net not in module.buffer_inputs:
            return False
        net = module.buffer_inputs[net]
    return False


def next_element(module, net, scan_enable="scan_enable"):
    """Follow buffers and inverters from a net to the next chain element."""
    found = []
    inversions = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for instance, pin, bit in module.sinks.get(current, []):
            cell, pins = module.instances[instance]
            kind = passing(cell)
            if kind and pin == "A":
                out = pins["Y"][0]
                if out not in inversions:
                    inversions[out] = inversions[current] ^ (kind == "inverter")
                    pending.append(out)
            elif cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, cell, inversions[current]))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, cell, inversions[current]))
            elif (cell.startswith("AND2") and pin in ("A", "B")
                  and comes_from(module, pins["B" if pin == "A" else "A"][0], scan_enable)):
                # The resizer may swap the inputs of a gate.
                found.append(("gate", instance, cell, inversions[current]))
            elif cell == "lpm_pipe" and pin == "scan_in":
                found.append(("pipe", instance, f"scan_in[{bit}]", inversions[current]))
        for name, bits in module.ports.items():
            if name == "scan_out" and current in bits:
                found.append(("port", current, "port", inversions[current]))
    if len(found) != 1:
        raise SystemExit(f"{module.name}: net {net} reaches {len(found)} chain elements: {found}")
    return found[0]


def output_net(module, instance):
    cell, pins = module.instances[instance]
    for pin in ("QN", "Q", "Y"):
        if pin in pins:
            return pins[pin][0]
    raise SystemExit(f"{instance} ({cell}) has no output pin")


def trace_segment(module, start_net, stop):
    """Walk from a net until stop(element) is true. Returns elements and the final one."""
    elements = []
    net = start_net
    while True:
        element = next_element(module, net)
        if stop(element):
            return elements, element
        if element[0] not in ("flop", "latch", "gate"):
            raise SystemExit(f"{module.name}: unexpected chain element {element}")
        elements.append(element)
        net = output_net(module, element[1])


def partition_chains(pipe):
    chains = []
    for chain in range(CHAINS):
        elements, end = trace_segment(pipe, f"scan_in[{chain}]", lambda e: e[0] == "port")
        chains.append({"elements": elements, "out": end[1], "tail_inversion": end[3]})
    return chains


def top_chains(top):
    chains = []
    for chain in range(CHAINS):
        elements, end = trace_segment(top, f"scan_in[{chain}]", lambda e: e[0] == "pipe")
        pipes = []
        tail = None
        while end[0] == "pipe":
            pipe = end[1]
            bit = int(end[2][len("scan_in["):-1])
            pipes.append((pipe, bit, end[3]))
            out_net = top.instances[pipe][1]["scan_out"][CHAINS - 1 - bit]
            end = next_element(top, out_net)
            if end[0] == "gate":
                gate = end
                end = next_element(top, output_net(top, gate[1]))
                tail = (gate, end)
                break
        if tail is None or tail[1][0] != "port":
            raise SystemExit(f"chip chain {chain} does not end at a scan_out port")
        chains.append({"top": elements, "pipes": pipes, "gate": tail[0], "port": tail[1]})
    return chains


# LEVEL MAPS

def read_level_map(path):
    chains = defaultdict(list)
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, _position, instance, cell = line.rstrip("\n").split("\t")
            chains[int(chain)].append((instance.replace("\\", ""), cell))
    return chains


def compare(label, traced, mapped, notes):
    traced_names = [element[1] for element in traced if element[0] in ("flop", "latch")]
    mapped_names = [name for name, cell in mapped if cell.startswith(("SDFH", "DLL"))]
    if traced_names == mapped_names:
        return "same order"
    common = set(traced_names) & set(mapped_names)
    notes.append(f"{label}: {len(traced_names)} in the netlist, {len(mapped_names)} in the map, "
                 f"{len(common)} names in common")
    return "differs"


# OUTPUT

def counts(elements):
    flops = sum(1 for element in elements if element[0] == "flop")
    latches = sum(1 for element in elements if element[0] == "latch")
    inversions = flops + sum(element[3] for element in elements)
    return flops, latches, inversions


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of setebos_lpm")
    parser.add_argument("--pipe", required=True, help="netlist of lpm_pipe")
    parser.add_argument("--top-map", help="stitching map of the top")
    parser.add_argument("--pipe-map", help="stitching map of the partition")
    parser.add_argument("--lengths", required=True, help="chain, length and inversion for the testbench")
    parser.add_argument("--chains", required=True, help="ordered chip chain map, one element a line")
    parser.add_argument("--document", required=True, help="reStructuredText summary")
    args = parser.parse_args()

    top = read_netlist(args.top, "setebos_lpm")
    pipe = read_netlist(args.pipe, "lpm_pipe")
    pipe_chains = partition_chains(pipe)
    chip = top_chains(top)

    notes = []
    top_map = read_level_map(args.top_map) if args.top_map else None
    pipe_map = read_level_map(args.pipe_map) if args.pipe_map else None

    summary = []
    with open(args.lengths, "w") as lengths, open(args.chains, "w") as listing:
        listing.write("chain\tposition\tinstance\tcell\tinverted\n")
        for chain, path in enumerate(chip):
            position = 0
            parity = 0
            listing.write(f"{chain}\t{position}\tscan_in[{chain}]\tport\t0\n")
            top_flops, top_latches, top_inversions = counts(path["top"])
            parity ^= top_inversions & 1
            for element in path["top"]:
                position += 1
                listing.write(f"{chain}\t{position}\t{element[1]}\t{element[2]}\t{element[3]}\n")

            segments = []
            for pipe_name, bit, inversion in path["pipes"]:
                if bit != chain:
                    notes.append(f"chip chain {chain} enters {pipe_name} on scan_in[{bit}]")
                segment = pipe_chains[bit]
                flops, latches, inversions = counts(segment["elements"])
                parity ^= (inversions + segment["tail_inversion"] + inversion) & 1
                segments.append((pipe_name, bit, flops, latches))
                for element in segment["elements"]:
                    position += 1
                    listing.write(f"{chain}\t{position}\t{pipe_name}/{element[1]}\t{element[2]}\t{element[3]}\n")
                if pipe_map is not None and chain == bit and pipe_name == PIPES[0]:
                    compare(f"lpm_pipe chain {bit}", segment["elements"], pipe_map[bit], notes)

            position += 1
            listing.write(f"{chain}\t{position}\t{path['gate'][1]}\t{path['gate'][2]}\t{path['gate'][3]}\n")
            parity ^= (path["gate"][3] + path["port"][3]) & 1
            position += 1
            listing.write(f"{chain}\t{position}\t{path['port'][1]}\tport\t{path['port'][3]}\n")

            if path["port"][1] != f"scan_out[{chain}]":
                notes.append(f"chip chain {chain} leaves on {path['port'][1]}")
            if [name for name, _bit, _inversion in path["pipes"]] != PIPES:
                notes.append(f"chip chain {chain} passes the partitions in the order "
                             f"{[name for name, _bit, _inversion in path['pipes']]}")
            if top_map is not None:
                compare(f"top segment {chain}", path["top"], top_map[chain], notes)

            length = top_flops + sum(segment[2] for segment in segments)
            latches = top_latches + sum(segment[3] for segment in segments)
            lengths.write(f"{chain} {length} {parity}\n")
            split = next(index for index, element in enumerate(path["top"]) if element[0] == "latch")
            fabric = counts(path["top"][:split])[0]
            summary.append((chain, top_flops, top_latches, segments, length, latches, parity, fabric))

    top_lengths = [row[1] for row in summary]
    pipe_lengths = [counts(segment["elements"])[0] for segment in pipe_chains]

    def spread(values):
        mean = sum(values) / len(values)
        return mean, max(abs(value - mean) / mean for value in values) * 100

    top_mean, top_spread = spread(top_lengths)
    pipe_mean, pipe_spread = spread(pipe_lengths)

    def paragraph(text):
        return textwrap.wrap(text, 95, break_on_hyphens=False) + [""]

    lines = ["Chip scan chains", "================", ""]
    lines += paragraph(f"Generated by scripts/chain_map.py from the netlists {args.top} (``setebos_lpm``) "
                       f"and {args.pipe} (``lpm_pipe``). Regenerate it rather than edit it.")
    lines += paragraph("Each chip chain is traced pin by pin from ``scan_in[i]`` to ``scan_out[i]``. "
                       "Length counts scan flip-flops, which is the number of shift clocks from a bit at "
                       "``scan_in[i]`` to its arrival at ``scan_out[i]``. The lockup latches are "
                       "transparent while the clock is low, so they add no shift cycle. Every ``SDFHx1`` "
                       "shifts from ``SI`` to ``QN``, so a chain inverts when its flip-flops and "
                       "inverters add up to an odd number.")
    rows = []
    for chain, top_flops, top_latches, segments, length, latches, parity, fabric in summary:
        rows.append([str(chain), str(fabric), str(top_flops - fabric)]
                    + [str(flops) for _name, _bit, flops, _latches in segments]
                    + [str(length), str(latches), "inverting" if parity else "non-inverting"])
    lines += table(rows, ["Chain", "Top, fabric", "Top, core", "u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3",
                          "Length", "Lockup latches", "Polarity"])
    lines.append("")
    lines += paragraph(f"The top segments hold {sum(top_lengths)} flip-flops, mean {top_mean:.1f}, at most "
                       f"{top_spread:.2f}% from the mean. The partition chains hold {sum(pipe_lengths)} "
                       f"flip-flops, mean {pipe_mean:.1f}, at most {pipe_spread:.2f}% from the mean. The "
                       f"longest chip chain has {max(row[4] for row in summary)} flip-flops.")
    if notes:
        lines += ["Differences from the stitching maps (flip-flops and latches):", ""]
        lines += [f"- {note}" for note in notes]
        lines.append("")
    with open(args.document, "w") as document:
        document.write("\n".join(lines))

    for chain, top_flops, top_latches, segments, length, latches, parity, fabric in summary:
        print(f"chain {chain}: top {top_flops}, pipes {[segment[2] for segment in segments]}, "
              f"length {length}, latches {latches}, {'inverting' if parity else 'non-inverting'}")
    for note in notes:
        print(f"note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
