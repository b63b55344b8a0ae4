#!/usr/bin/env python3
"""Merge the top's SPEF and one copy of a partition's SPEF for each of its instances into one flat SPEF.

OpenSTA drops the parasitics that it has read whenever it reads another SPEF file, so a flat design whose levels
have SPEF files of their own can only be annotated from one merged file. The partition's names get the instance's
path and its name-map indices an offset.

A net that crosses an instance's edge is one net in the flat design, and OpenSTA times it by the parasitics of its
top-level part alone, on which the partition's loads or driver are not nodes: it then joins them to the driver
without wire, and the wire on both sides of the edge is lost (u_ch1's clk_scan tree started 0.32 ns early in
clock-final4). So each partition net on a port is stitched into the top net on that instance pin, as one network:
the instance pin becomes an internal node of the top net that both parts share, and the partition net's own
connections, capacitances and resistances join the top net's. A partition port that no top net reaches keeps a net
of its own.

usage: merge_spef.py OUT TOP_SPEF PARTITION_SPEF INSTANCE [INSTANCE ...]
"""

import re
import sys

SECTION = re.compile(r"^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)\b")


def read_spef(path):
    """Return (header lines, name map {index: name}, port names, list of D_NET blocks as line lists)."""
    header, ports, nets = [], [], []
    names = {}
    section = "header"
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                section = match.group(1)
                if section == "D_NET":
                    nets.append([line])
                continue
            if section == "header":
                header.append(line)
            elif section == "NAME_MAP":
                if line.strip():
                    index, name = line.split(None, 1)
                    names[int(index[1:])] = name.strip()
            elif section == "PORTS":
                if line.strip():
                    ports.append(line.strip())
            elif section == "D_NET":
                nets[-1].append(line)
            elif line.strip():
                raise SystemExit(f"merge spef: FAIL, unread line in section {section} of {path}: {line}")
    return header, names, ports, nets


def unit_lines(header):
    return [line for line in header if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT"))]


def sections(block):
    """Split a D_NET block into its CONN, CAP and RES lines, each as a list of field lists."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    part = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in parts:
            part = fields[0]
            continue
        if fields[0] == "*END":
            part = None
            continue
        if part is None:
            raise SystemExit(f"merge spef: FAIL, line outside a section of a net: {line}")
        parts[part].append(fields)
    return parts


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    out, top_path, partition_path, instances = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    part_header, part_names, part_ports, part_nets = read_spef(partition_path)
    if not top_nets or not part_nets:
        raise SystemExit("merge spef: FAIL, a SPEF file has no nets")
    if unit_lines(top_header) != unit_lines(part_header):
        raise SystemExit(f"merge spef: FAIL, the files' units differ: {unit_lines(top_header)} and "
                         f"{unit_lines(part_header)}")
    port_set = set(port.split()[0] for port in part_ports)
    offset_step = max(max(top_names, default=0), max(part_names, default=0)) + 1
    instance_indices = {index: name for index, name in top_names.items() if name in instances}
    missing = sorted(set(instances) - set(instance_indices.values()))
    if missing:
        raise SystemExit(f"merge spef: FAIL, the top's name map has no instance {', '.join(missing)}")

    # The partition's nets on its ports, by port name
    port_nets = {}
    for number, block in enumerate(part_nets):
        parts = sections(block)
        ports = [fields[1] for fields in parts["*CONN"] if fields[0] == "*P"]
        if len(ports) > 1:
            raise SystemExit(f"merge spef: FAIL, partition net {block[0].split()[1]} joins ports "
                             f"{', '.join(ports)}, which this merge does not stitch")
        for port in ports:
            if port not in port_set:
                raise SystemExit(f"merge spef: FAIL, partition net {block[0].split()[1]} names port {port}, "
                                 f"which *PORTS does not list")
            port_nets[port] = number

    def instance_pin(token):
        # (instance, pin) for a top node that is a pin of a partition instance, else None
        match = re.match(r"^\*(\d+):(.+)$", token)
        if match and int(match.group(1)) in instance_indices:
            return instance_indices[int(match.group(1))], match.group(2)
        return None

    # Find the top nets that reach each instance pin, and name a junction node for each
    junctions = {}
    stitched = {}
    for block in top_nets:
        net = block[0].split()[1]
        for fields in sections(block)["*CONN"]:
            if fields[0] != "*I":
                continue
            key = instance_pin(fields[1])
            if key is None:
                continue
            if key in junctions:
                raise SystemExit(f"merge spef: FAIL, instance pin {key[0]}:{key[1]} is on two top nets")
            if key[1] not in port_nets:
                continue
            junctions[key] = f"{net}:{900000000 + len(junctions)}"
            stitched.setdefault(net, []).append(key)

    def top_node(token):
        key = instance_pin(token)
        return junctions.get(key, token) if key else token

    def node(token, instance, offset):
        # *N or *N:x (mapped), name or name:x (plain); a port is the junction where a top net reaches it, or else a
        # pin of the instance
        if token.startswith("*"):
            index, _, rest = token[1:].partition(":")
            return f"*{int(index) + offset}" + (f":{rest}" if rest else "")
        base, colon, rest = token.partition(":")
        if not colon and token in port_set:
            return junctions.get((instance, token), f"{instance}:{token}")
        return f"{instance}/{token}"

    def partition_lines(parts, instance, offset, keep_ports):
        # CONN, CAP and RES field lists of a partition net, renamed into the flat design
        conn, cap, res = [], [], []
        for fields in parts["*CONN"]:
            kind, name, rest = fields[0], fields[1], fields[2:]
            if kind == "*P":
                if keep_ports:
                    # an unreached port is a pin of its instance in the flat design
                    conn.append(["*I", f"{instance}:{name}"] + rest)
            elif kind == "*I":
                conn.append(["*I", node(name, instance, offset)] + rest)
            else:
                raise SystemExit(f"merge spef: FAIL, unread connection line: {' '.join(fields)}")
        for fields in parts["*CAP"]:
            if len(fields) == 3:
                cap.append([node(fields[1], instance, offset), fields[2]])
            elif len(fields) == 4:
                cap.append([node(fields[1], instance, offset), node(fields[2], instance, offset), fields[3]])
            else:
                raise SystemExit(f"merge spef: FAIL, unread capacitance line: {' '.join(fields)}")
        for fields in parts["*RES"]:
            if len(fields) != 4:
                raise SystemExit(f"merge spef: FAIL, unread resistance line: {' '.join(fields)}")
            res.append([node(fields[1], instance, offset), node(fields[2], instance, offset), fields[3]])
        return conn, cap, res

    def check_joined(name, conn, res):
        # Every pin of a stitched net must reach its driver through the resistances, or the stitch failed
        neighbours = {}
        for first, second, _ in res:
            neighbours.setdefault(first, set()).add(second)
            neighbours.setdefault(second, set()).add(first)
        drivers = [fields[1] for fields in conn if len(fields) > 2 and fields[2] in ("O", "B")]
        if not drivers:
            drivers = [fields[1] for fields in conn if fields[0] == "*P" and len(fields) > 2 and fields[2] == "I"]
        if len(drivers) != 1:
            raise SystemExit(f"merge spef: FAIL, stitched net {name} has {len(drivers)} drivers")
        reached = {drivers[0]}
        pending = [drivers[0]]
        while pending:
            for other in neighbours.get(pending.pop(), ()):
                if other not in reached:
                    reached.add(other)
                    pending.append(other)
        unreached = [fields[1] for fields in conn if fields[1] not in reached]
        if unreached:
            raise SystemExit(f"merge spef: FAIL, stitched net {name} leaves {len(unreached)} pins without a wire "
                             f"to its driver, first {unreached[0]}")

    def write_net(handle, name, total, conn, cap, res):
        handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for fields in conn:
            handle.write(" ".join(fields) + "\n")
        handle.write("*CAP\n")
        for number, fields in enumerate(cap, start=1):
            handle.write(f"{number} {' '.join(fields)}\n")
        handle.write("*RES\n")
        for number, fields in enumerate(res, start=1):
            handle.write(f"{number} {' '.join(fields)}\n")
        handle.write("*END\n\n")

    offsets = {instance: copy * offset_step for copy, instance in enumerate(instances, start=1)}
    with open(out, "w") as handle:
        for line in top_header:
            handle.write(line + "\n")
        handle.write("*NAME_MAP\n")
        for index, name in sorted(top_names.items()):
            handle.write(f"*{index} {name}\n")
        for instance in instances:
            for index, name in sorted(part_names.items()):
                handle.write(f"*{index + offsets[instance]} {instance}/{name}\n")
        handle.write("\n*PORTS\n")
        for port in top_ports:
            handle.write(f"{port}\n")
        handle.write("\n")
        for block in top_nets:
            name, total = block[0].split()[1], float(block[0].split()[2])
            parts = sections(block)
            conn = [fields for fields in parts["*CONN"] if not (fields[0] == "*I" and
                                                               instance_pin(fields[1]) in junctions)]
            cap = [[top_node(token) for token in fields[1:-1]] + [fields[-1]] for fields in parts["*CAP"]]
            res = [[top_node(fields[1]), top_node(fields[2]), fields[3]] for fields in parts["*RES"]]
            for instance, port in stitched.get(name, []):
                part_block = part_nets[port_nets[port]]
                part_conn, part_cap, part_res = partition_lines(sections(part_block), instance, offsets[instance],
                                                                False)
                conn += part_conn
                cap += part_cap
                res += part_res
                total += float(part_block[0].split()[2])
            if name in stitched:
                check_joined(name, conn, res)
            write_net(handle, name, total, conn, cap, res)
        stitched_numbers = {}
        for instance, port in junctions:
            stitched_numbers.setdefault(instance, set()).add(port_nets[port])
        for instance in instances:
            for number, block in enumerate(part_nets):
                if number in stitched_numbers.get(instance, set()):
                    continue
                fields = block[0].split()
                conn, cap, res = partition_lines(sections(block), instance, offsets[instance], True)
                write_net(handle, node(fields[1], instance, offsets[instance]), float(fields[2]), conn, cap, res)
    print(f"merge spef: {len(top_nets)} top nets and {len(part_nets)} partition nets in each of "
          f"{len(instances)} instances written to {out}, {len(junctions)} instance pins stitched into top nets")


if __name__ == "__main__":
    main()
