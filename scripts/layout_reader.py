"""LEF and DEF reading for the layout checks"""

import re
from collections import defaultdict

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    """Size, class and pin directions of every cell and macro, and the size of every site."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and master is None):
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master.directions[pin] = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [master.name]:
                master = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    """Statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.split() for item in match.group(1).split(";") if item.strip().startswith("-")]


class Layout:
    def __init__(self, path, masters, with_nets=False):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
        self.die = tuple(float(v) / self.scale for v in die)

        # Rows as boxes
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            site, x, y, columns, lines, step_x, step_y = match.groups()
            x, y = float(x) / self.scale, float(y) / self.scale
            width = int(columns) * float(step_x) / self.scale
            self.rows.append((x, y, x + width, y + masters[site].height))

        # Components with their masters and places
        self.components = {}
        self.places = {}
        for words in section(text, "COMPONENTS"):
            name = unescape(words[1])
            self.components[name] = words[2]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    self.places[name] = (float(words[index + 2]) / self.scale,
                                         float(words[index + 3]) / self.scale, words[index + 5])

        # Connections of every net, without its wiring
        self.nets = {}
        if with_nets:
            for words in section(text, "NETS"):
                end = words.index("+") if "+" in words else len(words)
                pins = []
                for index in range(2, end - 3):
                    if words[index] == "(" and words[index + 3] == ")":
                        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
                self.nets[unescape(words[1])] = pins


def flavour(master_name):
    """Threshold flavour of an ASAP7 cell: SL, L or R."""
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master_name)
    return match.group(1) if match else None


def is_physical(master_name):
    return master_name.startswith(PHYSICAL_ONLY)


def connectivity(layout, masters):
    """Driver and loads of every net, and the nets of every instance."""
    driver = {}
    loads = defaultdict(list)
    pins_of = defaultdict(dict)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            pins_of[instance][pin] = net
            master = masters.get(layout.components.get(instance))
            direction = master.directions.get(pin) if master else None
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            elif direction == "INPUT":
                loads[net].append((instance, pin))
    return driver, loads, pins_of
