import collections
import os
import re
import sys
import time

import pya

# SETTINGS
# klayout -zz -rd def=DEF -rd out=GDS [-rd top=NAME] [-rd lefs="..."] [-rd gds="..."] -r gds.py
# The LEF files are given to the reader by absolute path: the technology file's own LEF path
# counts from the DEF's folder, and a reader that misses it drops the vias with a warning only.
platform = os.path.join(os.environ.get("FLOW_HOME", "FLOW_HOME unset"), "platforms", "asap7")
threshold_voltages = ["L", "R", "SL"]
macros = ["fakeram7_64x256", "fakeram7_128x64", "fakeram7_256x32"]
default_lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
default_lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in threshold_voltages]
default_lefs += [f"{platform}/lef/{macro}.lef" for macro in macros]
default_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in threshold_voltages]
# The kit ships no layout for its SRAM macros: they stay empty cells, placed like any other.
black_boxes = re.compile(r"fakeram7_\d+x\d+$")

# klayout -rd values arrive as globals
settings = globals()
def_file = settings.get("def", "")
out_file = settings.get("out", "")
top_name = settings.get("top", "bodhran_mow")
lef_files = settings.get("lefs", "").split() or default_lefs
gds_files = settings.get("gds", "").split() or default_gds
tech_file = f"{platform}/KLayout/asap7.lyt"

errors = []
start = time.time()


def fail(message):
    errors.append(message)
    print(f"ERROR {message}")


def finish():
    print(f"{time.time() - start:.1f} s")
    if errors:
        if out_file and os.path.exists(out_file):
            os.remove(out_file)
        print(f"{len(errors)} errors; no stream written")
        sys.exit(1)
    sys.exit(0)


if not def_file or not out_file:
    fail("give -rd def=DEF and -rd out=GDS")
    finish()
for path in [def_file, tech_file, *lef_files, *gds_files]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
if errors:
    finish()


# LEF AND DEF WORDS
RULE_WORDS = {"LAYERS": 3, "ROWCOL": 2, "PATTERN": 1}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Tokens:
    def __init__(self, path, comments=False):
        self.words = self.read(path, comments)
        self.held = []

    @staticmethod
    def read(path, comments):
        with open(path) as handle:
            for line in handle:
                if comments:
                    line = line.split("#", 1)[0].replace(";", " ; ")
                yield from line.split()

    def __iter__(self):
        return self

    def __next__(self):
        return self.held.pop() if self.held else next(self.words)

    def peek(self):
        if not self.held:
            self.held.append(next(self.words))
        return self.held[-1]

    def push(self, word):
        self.held.append(word)


# LEF
def read_lef(path, cut_layers, metal_layers, vias, cells):
    tokens = Tokens(path, comments=True)
    for token in tokens:
        if token in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            skip_block(tokens, token)
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            skip_block(tokens, next(tokens))
        elif token == "MACRO":
            name = next(tokens)
            cells.add(name)
            skip_block(tokens, name)
        elif token == "LAYER":
            name = next(tokens)
            block = skip_block(tokens, name)
            kind = block[block.index("TYPE") + 1] if "TYPE" in block else None
            if kind == "CUT":
                cut_layers.add(name)
            elif kind == "ROUTING":
                metal_layers.add(name)
        elif token == "VIA":
            name = next(tokens)
            block = skip_block(tokens, name)
            cuts = collections.Counter()
            layers = []
            rule = {}
            layer = None
            for place, word in enumerate(block):
                if word == "LAYER":
                    layer = block[place + 1]
                    layers.append(layer)
                elif word in ("RECT", "POLYGON") and layer is not None:
                    cuts[layer] += 1
                elif word in RULE_WORDS:
                    rule[word] = block[place + 1:place + 1 + RULE_WORDS[word]]
            vias[name] = (layers, cuts, rule)


def skip_block(tokens, name):
    words = []
    for token in tokens:
        if token == "END" and tokens.peek() == name:
            next(tokens)
            return words
        words.append(token)
    raise ValueError(f"no END {name}")


# DEF
class Expected:
    def __init__(self):
        self.design = None
        self.masters = collections.Counter()
        self.vias = {}
        self.cuts = collections.Counter()
        self.wires = collections.Counter()
        self.pins = collections.Counter()
        self.via_metals = set()
        self.unknown = set()

    @property
    def layers(self):
        return set(self.wires) | set(self.cuts) | self.via_metals

    def add_via(self, name, layer, places):
        # returns the metal layer that the wire goes on with
        if name not in self.vias:
            self.unknown.add(name)
            return layer
        metals, cuts = self.vias[name]
        self.via_metals.update(metals)
        for cut, count in cuts.items():
            self.cuts[cut] += count * places
        others = [metal for metal in metals if metal != layer]
        return others[0] if len(others) == 1 else layer


def via_cuts(layers, cuts, rule, cut_layers):
    if "PATTERN" in rule:
        raise ValueError("a via with a cut PATTERN is not counted")
    if "LAYERS" in rule:
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        bottom, cut, top = rule["LAYERS"]
        return [bottom, top], collections.Counter({cut: rows * columns})
    metals = sorted({layer for layer in layers if layer not in cut_layers})
    return metals, collections.Counter({layer: count for layer, count in cuts.items() if layer in cut_layers})


def read_def(path, lef_vias, cut_layers, expected):
    tokens = Tokens(path)
    for name, (layers, cuts, rule) in lef_vias.items():
        expected.vias[name] = via_cuts(layers, cuts, rule, cut_layers)
    for token in tokens:
        if token == "DESIGN" and expected.design is None:
            expected.design = next(tokens)
        elif token == "VIAS":
            read_vias(tokens, cut_layers, expected)
        elif token == "COMPONENTS":
            read_components(tokens, expected)
        elif token == "PINS":
            read_pins(tokens, expected)
        elif token in ("SPECIALNETS", "NETS"):
            read_nets(tokens, token == "SPECIALNETS", expected)


def read_vias(tokens, cut_layers, expected):
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token != "-":
            continue
        name = next(tokens)
        layers, cuts, rule = [], collections.Counter(), {}
        for token in tokens:
            if token == ";":
                break
            if token in ("RECT", "POLYGON"):
                layer = next(tokens)
                layers.append(layer)
                cuts[layer] += 1
            elif token in RULE_WORDS:
                rule[token] = [next(tokens) for _ in range(RULE_WORDS[token])]
        expected.vias[name] = via_cuts(layers, cuts, rule, cut_layers)


def read_components(tokens, expected):
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token == "-":
            next(tokens)
            expected.masters[next(tokens)] += 1


def read_pins(tokens, expected):
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token in ("LAYER", "POLYGON"):
            expected.pins[next(tokens)] += 1


def read_point(tokens, previous):
    values = []
    for token in tokens:
        if token == ")":
            break
        values.append(token)
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y


def skip_group(tokens):
    for token in tokens:
        if token == ")":
            return


def read_nets(tokens, special, expected):
    for token in tokens:
        if token == "END":
            next(tokens)
            return
        if token != "+":
            continue
        keyword = next(tokens)
        if special and keyword in ("RECT", "POLYGON"):
            expected.wires[next(tokens)] += 1
        elif special and keyword == "VIA":
            name = next(tokens)
            places = 0
            while tokens.peek() == "(" or tokens.peek() in ORIENTATIONS:
                if next(tokens) == "(":
                    skip_group(tokens)
                    places += 1
            expected.add_via(name, None, places)
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            read_wiring(tokens, special, expected)


def read_wiring(tokens, special, expected):
    layer = next(tokens)
    if special:
        next(tokens)
    point = None
    via = None
    while True:
        token = tokens.peek()
        if token == ";":
            return
        if token == "+":
            next(tokens)
            if tokens.peek() not in ("SHAPE", "STYLE", "MASK"):
                tokens.push("+")
                return
            next(tokens)
            next(tokens)
            continue
        next(tokens)
        if token == "NEW":
            layer = next(tokens)
            if special:
                next(tokens)
            point = None
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            next(tokens)
        elif token == "(":
            new_point = read_point(tokens, point or (0, 0))
            if point is not None:
                expected.wires[layer] += 1
            point = new_point
        elif token == "VIRTUAL":
            next(tokens)
            point = read_point(tokens, point or (0, 0))
        elif token == "RECT":
            next(tokens)
            skip_group(tokens)
            expected.wires[layer] += 1
        elif token == "DO":
            columns = int(next(tokens))
            next(tokens)
            rows = int(next(tokens))
            for _ in range(3):
                next(tokens)
            expected.add_via(via, None, columns * rows - 1)
        elif token not in ORIENTATIONS and token != "TAPER":
            via = token
            layer = expected.add_via(token, layer, 1)


# EXPECTED CONTENT
cut_layers, metal_layers, lef_vias, lef_cells = set(), set(), {}, set()
expected = Expected()
try:
    for path in lef_files:
        read_lef(path, cut_layers, metal_layers, lef_vias, lef_cells)
    read_def(def_file, lef_vias, cut_layers, expected)
except (ValueError, StopIteration, IndexError) as problem:
    fail(f"the LEF and DEF files could not be counted: {problem!r}")
    finish()
if expected.design != top_name:
    fail(f"the DEF's design is {expected.design}, not {top_name}")
for name in sorted(expected.unknown):
    fail(f"via {name} is defined neither in the DEF nor in a LEF")
for master in sorted(set(expected.masters) - lef_cells):
    fail(f"cell {master} has no LEF")
print(f"DEF read for counting: {time.time() - start:.1f} s")

# DEF INTO THE LAYOUT
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
layer_map = lefdef.layer_map
numbers = {}
for name in metal_layers | cut_layers:
    for suffix in ("", ".PIN"):
        info = pya.LayerInfo(name + suffix)
        if layer_map.is_mapped(info):
            target = layer_map.mapping(layer_map.logical(info))
            numbers[name + suffix] = (target.layer, target.datatype)
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF gives no cell {top_name}")
    finish()
print(f"DEF read into the layout: {time.time() - start:.1f} s")

# Every layer of the routing, vias and pins needs an entry in the map: the reader has put a
# layer without one on the GDS number of another layer, with no message.
masters = set(expected.masters)
for name in sorted(expected.layers, key=str):
    if name not in numbers:
        fail(f"DEF layer {name} has no GDS layer in the map")
for name in sorted(expected.pins):
    if f"{name}.PIN" not in numbers:
        fail(f"DEF pin layer {name} has no GDS pin layer in the map")

# CELLS FROM THE KIT'S GDS
# The reader fills each cell from the LEF; the kit's layout replaces that in the masters only.
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in gds_files:
    layout.read(path)
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None:
        fail(f"cell {name} is missing from the layout")
    elif cell.is_empty():
        if black_boxes.match(name):
            print(f"{name} has no layout in the kit and stays an empty cell")
        else:
            fail(f"cell {name} has no GDS")
print(f"cells read: {time.time() - start:.1f} s")

# WRITE
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname = top_name
stream.write(out_file, save)
del stream
del layout
print(f"written: {time.time() - start:.1f} s")

# WHAT CAME THROUGH
# The written file is read back and counted: each master as often as in the DEF, every cut of
# every via, every wire segment and patch, every pin shape.
written = pya.Layout()
written.read(out_file)
tops = [cell.name for cell in written.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, expected only {top_name}")
    finish()
top = written.cell(top_name)

placed = collections.Counter()
routing_cells = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters:
        placed[name] += instance.size()
    else:
        routing_cells[instance.cell_index] += instance.size()
for master, count in sorted(expected.masters.items()):
    if placed[master] != count:
        fail(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")


def count_shapes(cell, index):
    # a path counts once for each segment
    total = 0
    for shape in cell.shapes(index).each():
        if shape.is_path():
            total += max(shape.path.num_points() - 1, 1)
        elif not shape.is_text():
            total += 1
    return total


indexes = {}
for index in written.layer_indexes():
    info = written.get_info(index)
    indexes[(info.layer, info.datatype)] = index
found_wires = collections.Counter()
found_cuts = collections.Counter()
found_pins = collections.Counter()
found_in_cells = collections.Counter()
master_counts = {written.cell(master).cell_index(): count for master, count in placed.items()}
for name in metal_layers | cut_layers:
    index = indexes.get(numbers.get(name))
    if index is not None:
        own = count_shapes(top, index)
        in_vias = sum(count_shapes(written.cell(cell), index) * count for cell, count in routing_cells.items())
        if name in cut_layers:
            found_cuts[name] = own + in_vias
        else:
            found_wires[name] = own
        found_in_cells[name] = sum(written.cell(cell).shapes(index).size() * count
                                   for cell, count in master_counts.items())
    index = indexes.get(numbers.get(f"{name}.PIN"))
    if index is not None:
        found_pins[name] = top.shapes(index).size()


def order(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (int(match.group(2)), match.group(1)) if match else (99, name)


print()
print(f"{'layer':6} {'gds':>7} {'DEF wires':>10} {'GDS wires':>10} {'DEF cuts':>10} {'GDS cuts':>10} "
      f"{'DEF pins':>9} {'GDS pins':>9} {'in cells':>10}")
for name in sorted(metal_layers | cut_layers, key=order):
    number = "%d/%d" % numbers[name] if name in numbers else "none"
    print(f"{name:6} {number:>7} {expected.wires[name]:>10} {found_wires[name]:>10} "
          f"{expected.cuts[name]:>10} {found_cuts[name]:>10} {expected.pins[name]:>9} {found_pins[name]:>9} "
          f"{found_in_cells[name]:>10}")
    if expected.wires[name] != found_wires[name]:
        fail(f"{name}: {found_wires[name]} wire segments in the GDS, {expected.wires[name]} in the DEF")
    if expected.cuts[name] != found_cuts[name]:
        fail(f"{name}: {found_cuts[name]} cuts in the GDS, {expected.cuts[name]} in the DEF")
    if expected.pins[name] != found_pins[name]:
        fail(f"{name}: {found_pins[name]} pin shapes in the GDS, {expected.pins[name]} in the DEF")
print()
print(f"{sum(placed.values())} cells of {len(placed)} masters, {sum(routing_cells.values())} via instances")
print(f"{out_file}: {os.path.getsize(out_file)} bytes")
finish()
