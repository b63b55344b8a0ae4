#!/usr/bin/env python3
"""Merge the top's SPEF and one copy of a partition's SPEF for each of its instances into one flat SPEF.

OpenSTA drops the parasitics that it has read whenever it reads another SPEF file, so a flat design whose levels
have SPEF files of their own can only be annotated from one merged file. The partition's names get the instance's
path, its name-map indices an offset, and its ports become pins of the instance.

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


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    out, top_path, partition_path, instances = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    _, part_names, part_ports, part_nets = read_spef(partition_path)
    if not top_nets or not part_nets:
        raise SystemExit("merge spef: FAIL, a SPEF file has no nets")
    port_set = set(port.split()[0] for port in part_ports)
    offset_step = max(max(top_names, default=0), max(part_names, default=0)) + 1

    def node(token, prefix, offset):
        # *N or *N:x (mapped), name or name:x (plain); ports become pins of the instance
        if token.startswith("*"):
            index, _, rest = token[1:].partition(":")
            return f"*{int(index) + offset}" + (f":{rest}" if rest else "")
        base, colon, rest = token.partition(":")
        if not colon and token in port_set:
            return f"{prefix}:{token}"
        return f"{prefix}/{token}"

    with open(out, "w") as handle:
        for line in top_header:
            handle.write(line + "\n")
        handle.write("*NAME_MAP\n")
        for index, name in sorted(top_names.items()):
            handle.write(f"*{index} {name}\n")
        for copy, instance in enumerate(instances, start=1):
            offset = copy * offset_step
            for index, name in sorted(part_names.items()):
                handle.write(f"*{index + offset} {instance}/{name}\n")
        handle.write("\n*PORTS\n")
        for port in top_ports:
            handle.write(f"{port}\n")
        handle.write("\n")
        for block in top_nets:
            handle.write("*D_NET" + block[0][len("*D_NET"):] + "\n")
            for line in block[1:]:
                handle.write(line + "\n")
        for copy, instance in enumerate(instances, start=1):
            offset = copy * offset_step
            for block in part_nets:
                fields = block[0].split()
                handle.write(f"*D_NET {node(fields[1], instance, offset)} {fields[2]}\n")
                part = None
                for line in block[1:]:
                    fields = line.split()
                    if not fields:
                        handle.write("\n")
                        continue
                    if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                        part = fields[0]
                        handle.write(line + "\n")
                        continue
                    if part == "*CONN":
                        kind, name, rest = fields[0], fields[1], fields[2:]
                        if kind == "*P":
                            # the partition's port is a pin of its instance in the flat design
                            handle.write(" ".join(["*I", f"{instance}:{name}"] + rest) + "\n")
                        elif kind == "*I":
                            handle.write(" ".join(["*I", node(name, instance, offset)] + rest) + "\n")
                        else:
                            raise SystemExit(f"merge spef: FAIL, unread connection line: {line}")
                    elif part == "*CAP":
                        if len(fields) == 3:
                            handle.write(f"{fields[0]} {node(fields[1], instance, offset)} {fields[2]}\n")
                        elif len(fields) == 4:
                            handle.write(f"{fields[0]} {node(fields[1], instance, offset)} "
                                         f"{node(fields[2], instance, offset)} {fields[3]}\n")
                        else:
                            raise SystemExit(f"merge spef: FAIL, unread capacitance line: {line}")
                    elif part == "*RES":
                        if len(fields) != 4:
                            raise SystemExit(f"merge spef: FAIL, unread resistance line: {line}")
                        handle.write(f"{fields[0]} {node(fields[1], instance, offset)} "
                                     f"{node(fields[2], instance, offset)} {fields[3]}\n")
                    else:
                        raise SystemExit(f"merge spef: FAIL, line outside a section of a net: {line}")
    print(f"merge spef: {len(top_nets)} top nets and {len(part_nets)} partition nets in each of "
          f"{len(instances)} instances written to {out}")


if __name__ == "__main__":
    main()
