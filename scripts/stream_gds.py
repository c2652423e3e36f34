# ============================================================================
# stream_gds.py  Final DEF merged with the cell and macro GDS
# ============================================================================
# Run as: klayout -zz -r scripts/stream_gds.py -rd def_path=FILE -rd top=NAME -rd tech=LYT
#           -rd lefs="A B" -rd gds="A B" -rd out=FILE
import os
import re
import sys
import pya

failures = []


def fail(message):
    failures.append(message)
    print("stream_gds: FAIL " + message)


# ----------------------------------------------------------------------------
# Run-time technology
# ----------------------------------------------------------------------------
# KLayout takes relative LEF paths from the DEF's folder and drops every via
# it can't resolve with only a warning, so the copy names each file in full.
tech_dir = os.path.dirname(os.path.abspath(tech))
lef_paths = [os.path.abspath(lef) for lef in lefs.split()]
with open(tech) as source:
    text = source.read()
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join("<lef-files>%s</lef-files>" % lef for lef in lef_paths), text)
text = re.sub(r"<map-file>(.*?)</map-file>",
              lambda found: "<map-file>%s</map-file>" % os.path.join(tech_dir, found.group(1)), text)
run_tech = os.path.join(os.path.dirname(os.path.abspath(out)), "stream.lyt")
with open(run_tech, "w") as copy:
    copy.write(text)

technology = pya.Technology()
technology.load(run_tech)
options = technology.load_layout_options

# ----------------------------------------------------------------------------
# DEF and library GDS
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(top):
    fail("the DEF has no cell %s" % top)
    sys.exit(1)
top_index = layout.cell(top).cell_index()

# The LEF abstracts give way to the library layouts. Via cells stay, since
# they hold the DEF's own via geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Cells that a library leaves empty itself, such as the SRAM's placeholders
placeholders = set()
for library in gds.split():
    layout.read(library)
    alone = pya.Layout()
    alone.read(library)
    placeholders.update(cell.name for cell in alone.each_cell() if cell.is_empty())

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))
top_cell = final.cell(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tops = [cell.name for cell in final.top_cells()]
if tops != [top]:
    fail("top cells are %s, not %s" % (tops, top))

empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.name not in placeholders]
for name in sorted(empty)[:20]:
    fail("cell %s has no layout" % name)
if len(empty) > 20:
    fail("%d more empty cells" % (len(empty) - 20))

# Every via that the DEF's wiring names after a point must arrive as a via
# cell with geometry.
keywords = {"(", "+", ";", "-", "NEW", "RECT", "VIRTUAL", "MASK"}
used = set()
pins = set()
die = None
section = ""
with open(def_path) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = points[0::2], points[1::2]
            die = pya.Box(min(xs), min(ys), max(xs), max(ys))
        elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = ""
        elif section == "PINS" and words[0] == "-":
            pins.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            used.update(after for before, after in zip(words, words[1:])
                        if before == ")" and after not in keywords)

via_instances = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        via_instances[name[4:]] = via_instances.get(name[4:], 0) + 1
for name in sorted(used):
    if via_instances.get(name, 0) == 0:
        fail("via %s is used in the DEF and missing from the GDS" % name)
    elif final.cell("VIA_" + name).is_empty():
        fail("via %s has no geometry" % name)

cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
              "TopVia1": (125, 0), "TopVia2": (133, 0)}
print("stream_gds: %d via cells, %d via instances in %s" %
      (len(via_instances), sum(via_instances.values()), top))
for name, (number, datatype) in cut_layers.items():
    index = final.find_layer(number, datatype)
    count = 0
    if index is not None:
        for found in top_cell.begin_shapes_rec(index).each():
            if found.cell().name == top or found.cell().name.startswith("VIA_"):
                count += 1
    print("stream_gds: %-8s %6d/%d %9d cuts in routing and grid" % (name, number, datatype, count))

boundary = final.find_layer(189, 4)
if die is None:
    fail("the DEF has no DIEAREA")
elif boundary is None or top_cell.bbox_per_layer(boundary) != die:
    fail("die boundary on 189/4 differs from the DEF's %s" % die)
else:
    print("stream_gds: die %.3f x %.3f um, as in the DEF" %
          (die.width() * final.dbu, die.height() * final.dbu))

cells = {}
for instance in top_cell.each_inst():
    cells[instance.cell.name] = cells.get(instance.cell.name, 0) + 1
macros = {name: count for name, count in cells.items() if name.startswith("RM_IHPSG13")}
print("stream_gds: %d cell instances of %d masters, macros %s" %
      (sum(count for name, count in cells.items() if not name.startswith("VIA_")),
       len([name for name in cells if not name.startswith("VIA_")]), macros))

# Pins and labels as the map file draws them (IHP: pin on datatype 2,
# label on 25), and a label for every port
labels = set()
for info in sorted(final.layer_infos(), key=lambda info: (info.layer, info.datatype)):
    if info.layer < 0:
        fail("layer %s has no GDS number" % info.name)
        continue
    shapes = top_cell.shapes(final.layer(info))
    if info.datatype in (2, 25) and not shapes.is_empty():
        print("stream_gds: %3d/%-2d %6d shapes in %s" % (info.layer, info.datatype, shapes.size(), top))
    for shape in shapes.each(pya.Shapes.STexts):
        labels.add(shape.text_string)
for name in sorted(pins - labels)[:20]:
    fail("port %s has no label" % name)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# A failed layout is kept apart, so that no later step reads it as final.
if os.path.exists(out):
    os.remove(out)
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
if failures:
    final.write(out + ".failed", save_options)
    print("stream_gds: %d failures, layout in %s.failed" % (len(failures), out))
    sys.exit(1)
final.write(out, save_options)
print("stream_gds: wrote %s" % out)
