import glob
import os
import re

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z]+)(\d+)$")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpareError(Exception):
    pass


# KIT CELLS
# Area and signal pins of every kit cell, by master. Clock pins count as inputs, since the spare flops
# have theirs tied too.
def read_cells(lef_dir):
    masters = {}
    lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if not lef_files:
        raise SpareError(f"no cell LEF in {lef_dir}")
    for lef in lef_files:
        master = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = {"area": None, "inputs": set(), "outputs": set()}
                    masters[words[1]] = master
                elif words[:1] == ["SIZE"] and master is not None:
                    master["area"] = float(words[1]) * float(words[3])
                elif words[:1] == ["PIN"] and master is not None:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[:1] == ["DIRECTION"] and pin is not None:
                    pin["direction"] = words[1]
                elif words[:1] == ["USE"] and pin is not None:
                    pin["use"] = words[1]
                elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin["name"]]:
                    if pin["use"] in ("SIGNAL", "CLOCK") and pin["direction"] == "INPUT":
                        master["inputs"].add(pin["name"])
                    elif pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT":
                        master["outputs"].add(pin["name"])
                    pin = None
    return masters


# DEF
# Components with master, status, origin and orientation, and the pins of every net that reaches a
# spare (of every net with every_net). The wiring of a routed net follows its pins and is skipped.
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}


def read_def(path, every_net=False):
    try:
        handle = open(path)
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    layout = Layout(path)
    section = None
    statement = []
    wiring = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = []
                wiring = False
            if section == "NETS" and words[0] in ("+", "NEW"):
                wiring = True
            if not wiring:
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            wiring = False
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", text, re.S)
                if not match:
                    raise SpareError(f"unparsed component in {path}: {text.strip()[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
                if place:
                    layout.components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)),
                                               place.group(4))
                else:
                    layout.components[name] = (master, "UNPLACED", None, None, None)
            else:
                match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
                if not match:
                    raise SpareError(f"unparsed net in {path}: {text.strip()[:80]}")
                head = re.split(r"\s\+\s|;", match.group(2), maxsplit=1)[0]
                pins = CONNECTION.findall(head)
                if every_net or any(instance.startswith(SPARE_PREFIX) for instance, _ in pins):
                    layout.nets[match.group(1)] = pins
    if not layout.components:
        raise SpareError(f"no COMPONENTS in {path}")
    return layout


# USE
# A spare is used once its output is on a net, whatever the net, and then counts as design logic. A
# tie cell of a cluster is used once its net reaches a pin of anything but a free spare, which happens
# when a used spare keeps one of its inputs tied.
class Spare:
    def __init__(self, name, master, cluster, kind):
        self.name = name
        self.master = master
        self.cluster = cluster
        self.kind = kind
        self.used = False
        self.outputs = {}
        self.inputs = {}

    @property
    def is_tie(self):
        return TIE.match(self.master) is not None


def spares_of(layout, masters):
    pin_net = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    spares = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise SpareError(f"spare {name} is not named spare_cNN_<kind><index>")
        if master not in masters:
            raise SpareError(f"spare {name}: master {master} is in no kit LEF")
        spare = Spare(name, master, int(match.group(1)), match.group(2))
        spare.outputs = {pin: pin_net.get((name, pin)) for pin in sorted(masters[master]["outputs"])}
        spare.inputs = {pin: pin_net.get((name, pin)) for pin in sorted(masters[master]["inputs"])}
        spare.used = any(net is not None for net in spare.outputs.values())
        spares[name] = spare
    for spare in spares.values():
        if not spare.is_tie:
            continue
        spare.used = False
        for net in spare.outputs.values():
            for instance, pin in layout.nets.get(net, []):
                if instance == spare.name:
                    continue
                other = spares.get(instance)
                if other is None or other.used:
                    spare.used = True
    return spares


def used_names(spares):
    return {name for name, spare in spares.items() if spare.used}


def free_names(spares):
    return {name for name, spare in spares.items() if not spare.used}
