#!/usr/bin/env python3
# ============================================================================
# spare_case.py : spare report bad case from the routed DEF
# ============================================================================

import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Spare masters: inputs and output
LOGIC_PINS = {
    "sg13g2_inv_1":   (("A",), "Y"),
    "sg13g2_nand2_1": (("A", "B"), "Y"),
    "sg13g2_nor2_1":  (("A", "B"), "Y"),
    "sg13g2_and2_1":  (("A", "B"), "X"),
    "sg13g2_or2_1":   (("A", "B"), "X"),
    "sg13g2_mux2_1":  (("A0", "A1", "S"), "X"),
    "sg13g2_xor2_1":  (("A", "B"), "X"),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_buf_4":   (("A",), "X"),
}
FLOP_MASTER = "sg13g2_sdfrbp_1"
FLOP_OUTPUTS = ("Q", "Q_N")
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_\w+")


def plain(name):
    return name.replace("\\", "")


def fail(text):
    sys.exit(f"spare_case: {text}")


def change_of(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if len(lines) != 1:
        fail(f"{path} holds {len(lines)} changes, not one")
    return lines[0]


class Layout:
    def __init__(self, lines):
        self.lines = lines
        self.sections = {}
        self.declared = {}
        for index, line in enumerate(lines):
            words = line.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                self.sections[words[0]] = [index, None]
                self.declared[words[0]] = int(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = index
        if set(self.sections) != {"COMPONENTS", "NETS"} or None in sum(self.sections.values(), []):
            fail("the DEF lacks its COMPONENTS or NETS section")

        # components: name to [line index, master, x, y]
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        for index in range(start + 1, end):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[index])
            if match:
                self.components[plain(match.group(1))] = [index, match.group(2),
                                                          int(match.group(3)), int(match.group(4))]

        # nets: name to [first line, last line, connections]
        self.nets = {}
        self.net_of = {}
        start, end = self.sections["NETS"]
        index = start + 1
        while index < end:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            text = " ".join(lines[first:index + 1])
            head = text.split("+", 1)[0].split(";", 1)[0]
            name = head.split()[1]
            connections = CONNECTION.findall(head)
            self.nets[plain(name)] = [first, index, connections, name]
            for inst, pin in connections:
                self.net_of[(plain(inst), pin)] = plain(name)
            index += 1
        self.changed = set()
        self.added = []
        self.removed_lines = set()
        self.component_change = 0

    def net(self, inst, pin):
        return self.net_of.get((inst, pin))

    def detach(self, inst, pin):
        net = self.net(inst, pin)
        if net is None:
            return None
        entry = self.nets[net]
        entry[2] = [item for item in entry[2] if (plain(item[0]), item[1]) != (inst, pin)]
        del self.net_of[(inst, pin)]
        self.changed.add(net)
        return net

    def fresh(self, net):
        if net in self.nets:
            fail(f"a net {net} is there already")
        return net

    def attach(self, inst, pin, net):
        if inst != "PIN" and inst not in self.components:
            fail(f"no component {inst}")
        self.detach(inst, pin)
        if net not in self.nets:
            self.nets[net] = [None, None, [], net]
            self.added.append(net)
        self.nets[net][2].append((inst, pin))
        self.net_of[(inst, pin)] = net
        self.changed.add(net)

    def nearest_register(self, inst):
        if inst not in self.components:
            fail(f"no component {inst}")
        _, _, x, y = self.components[inst]
        best = None
        for name, (_, _, cx, cy) in self.components.items():
            if name.startswith(("spare_", "scan_lockup_")):
                continue
            if self.net(name, "D") and self.net(name, "CLK") and self.net(name, "Q"):
                distance = abs(cx - x) + abs(cy - y)
                if best is None or distance < best[0]:
                    best = (distance, name)
        if best is None:
            fail("no design register")
        return best[1]

    def tied(self, inst, pin):
        """Whether a spare's pin is on one of its cluster's tie nets."""
        match = SPARE_NAME.fullmatch(inst)
        net = self.net(inst, pin)
        return bool(match and net and re.fullmatch(rf"spare_{match.group(1)}_(high|low_\d+)", net))

    def free_logic(self, cluster):
        """Logic spares of a cluster with every input on a tie and no output net."""
        free = []
        for name in sorted(self.components):
            master = self.components[name][1]
            if not name.startswith(f"spare_{cluster}_") or master not in LOGIC_PINS:
                continue
            inputs, output = LOGIC_PINS[master]
            if self.net(name, output) is None and all(self.tied(name, pin) for pin in inputs):
                free.append(name)
        return free

    def driver_cluster(self, net):
        """The spare pin that drives a net, and the spare's cluster."""
        if net not in self.nets:
            fail(f"no net {net}")
        for inst, pin in self.nets[net][2]:
            inst = plain(inst)
            match = SPARE_NAME.fullmatch(inst)
            master = self.components[inst][1] if inst in self.components else None
            if match and (master in LOGIC_PINS and pin == LOGIC_PINS[master][1]
                          or master == FLOP_MASTER and pin in FLOP_OUTPUTS):
                return inst, pin, match.group(1)
        fail(f"no spare drives {net}")

    def remove_component(self, name):
        if name not in self.components:
            fail(f"no component {name}")
        index = self.components.pop(name)[0]
        self.removed_lines.add(index)
        self.component_change -= 1
        for key in [key for key in self.net_of if key[0] == name]:
            self.detach(*key)

    def write(self, path):
        lines = list(self.lines)
        replace = {}
        dropped = 0
        for net in self.changed:
            first, last, connections, raw = self.nets[net]
            if first is None:
                continue
            if not connections:
                replace[first] = []
                for index in range(first + 1, last + 1):
                    replace[index] = []
                dropped += 1
                continue
            head = "    - " + raw + "".join(f" ( {inst} {pin} )" for inst, pin in connections)
            statement = lines[first:last + 1]
            rest = next((offset for offset, line in enumerate(statement) if "+" in line), None)
            if rest is None:
                new = [head + " ;\n"]
            else:
                new = [head + "\n", "      +" + statement[rest].split("+", 1)[1]] + statement[rest + 1:]
            replace[first] = new
            for index in range(first + 1, last + 1):
                replace[index] = []
        for index in self.removed_lines:
            replace[index] = []
        added = [f"    - {net}" + "".join(f" ( {inst} {pin} )" for inst, pin in self.nets[net][2])
                 + " + USE SIGNAL ;\n" for net in self.added if self.nets[net][2]]
        out = []
        for index, line in enumerate(lines):
            if index == self.sections["COMPONENTS"][0]:
                out.append(f"COMPONENTS {self.declared['COMPONENTS'] + self.component_change} ;\n")
            elif index == self.sections["NETS"][0]:
                out.append(f"NETS {self.declared['NETS'] - dropped + len(added)} ;\n")
            elif index == self.sections["NETS"][1]:
                out += added
                out.append(line)
            elif index in replace:
                out += replace[index]
            else:
                out.append(line)
        with open(path, "w") as stream:
            stream.writelines(out)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_case.py CASE DEF OUT")
    case, source, out = sys.argv[1:]
    change = change_of(case)
    if os.path.exists(out):
        os.remove(out)
    if change == ["remove", "file"]:
        return
    with open(source) as stream:
        lines = stream.readlines()

    if change[:2] == ["lose", "section"] and len(change) == 3:
        layout = Layout(lines)
        if change[2] not in layout.sections:
            fail(f"no {change[2]} section")
        start, end = layout.sections[change[2]]
        with open(out, "w") as stream:
            stream.writelines(lines[:start] + lines[end + 1:])
        return

    layout = Layout(lines)
    verb = change[0]
    if verb == "disconnect" and len(change) == 3:
        if layout.detach(change[1], change[2]) is None:
            fail(f"{change[1]}/{change[2]} is on no net")
    elif verb == "connect" and len(change) == 4:
        target = change[3]
        if target.startswith("@"):
            inst, _, pin = target[1:].rpartition("/")
            target = layout.net(inst, pin)
            if target is None:
                fail(f"{change[3][1:]} is on no net")
        layout.attach(change[1], change[2], target)
    elif verb == "load" and len(change) == 3:
        register = layout.nearest_register(change[1])
        net = layout.net(change[1], change[2]) or f"{change[1]}_{change[2].lower()}_eco"
        layout.attach(change[1], change[2], net)
        layout.attach(register, "D", net)
    elif verb == "tap" and len(change) == 3:
        register = layout.nearest_register(change[1])
        layout.attach(change[1], change[2], layout.net(register, "D"))
    elif verb == "chain" and len(change) == 3 and change[2].isdigit():
        # free logic spares of the driver's cluster between the driver and
        # the net's loads, each with all its inputs on the net before it
        net = change[1]
        driver, pin, cluster = layout.driver_cluster(net)
        cells = layout.free_logic(cluster)[:int(change[2])]
        if len(cells) < int(change[2]):
            fail(f"{cluster} has {len(cells)} free logic spares, not {change[2]}")
        current = layout.fresh(f"{net}_chain_0")
        layout.attach(driver, pin, current)
        for index, inst in enumerate(cells, 1):
            inputs, output = LOGIC_PINS[layout.components[inst][1]]
            for name in inputs:
                layout.attach(inst, name, current)
            current = net if index == len(cells) else layout.fresh(f"{net}_chain_{index}")
            layout.attach(inst, output, current)
    elif verb == "sample" and len(change) == 2:
        # a free spare flop of the driver's cluster takes the net at D
        _, _, cluster = layout.driver_cluster(change[1])
        flops = [name for name in sorted(layout.components) if name.startswith(f"spare_{cluster}_")
                 and layout.components[name][1] == FLOP_MASTER and layout.tied(name, "D")
                 and layout.net(name, "Q_N") is None]
        if not flops:
            fail(f"{cluster} has no free spare flop")
        layout.attach(flops[0], "D", change[1])
    elif verb == "loop" and len(change) == 3 and change[2].isdigit():
        # free logic spares of a cluster, each driving the next and the
        # last the first
        cells = layout.free_logic(change[1])[:int(change[2])]
        if len(cells) < int(change[2]):
            fail(f"{change[1]} has {len(cells)} free logic spares, not {change[2]}")
        for index, inst in enumerate(cells):
            following = cells[(index + 1) % len(cells)]
            net = layout.fresh(f"{inst}_loop")
            layout.attach(inst, LOGIC_PINS[layout.components[inst][1]][1], net)
            for name in LOGIC_PINS[layout.components[following][1]][0]:
                layout.attach(following, name, net)
    elif change[:2] == ["remove", "cluster"] and len(change) == 3:
        members = [name for name in layout.components if name.startswith(f"spare_{change[2]}_")]
        if not members:
            fail(f"no cluster {change[2]}")
        for name in members:
            layout.remove_component(name)
    elif change[:2] == ["remove", "component"] and len(change) == 3:
        layout.remove_component(change[2])
    elif change[:2] == ["copy", "component"] and len(change) == 4:
        if change[2] not in layout.components:
            fail(f"no component {change[2]}")
        index = layout.components[change[2]][0]
        copy = lines[index].replace(f"- {change[2]} ", f"- {change[3]} ", 1)
        lines.insert(index + 1, copy)
        layout = Layout(lines)
        layout.component_change = 1
    elif change[:2] == ["garble", "component"] and len(change) == 3:
        if change[2] not in layout.components:
            fail(f"no component {change[2]}")
        index = layout.components[change[2]][0]
        garbled = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", r"( \1 )", lines[index], count=1)
        if garbled == lines[index]:
            fail(f"{change[2]} has no place to garble")
        lines[index] = garbled
        layout = Layout(lines)
    else:
        fail(f"no change '{' '.join(change)}'")
    layout.write(out)


if __name__ == "__main__":
    main()
