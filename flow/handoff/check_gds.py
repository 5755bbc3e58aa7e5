# ============================================================================
# check_gds.py
# Read-back of the hand-off GDS against the LEF
# ============================================================================

import os
import re
import sys

import pya

TOP = "bdet"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNT = 7

# The SRAM library holds empty placeholder cells of its bit array.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# GDS layer numbers of the kit, and the datatypes of pins and labels
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
PIN, LABEL = 2, 25
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def read_lef(lef_file):
    """Outline, pins and obstructed layers of the LEF, in um."""
    size = None
    pins = {}
    obstructed = []
    pin = None
    layer = None
    in_obstruction = False
    with open(lef_file) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction and layer not in obstructed:
                    obstructed.append(layer)
            elif words[0] == "RECT" and pin and not in_obstruction:
                pins[pin]["rects"].append((layer, [float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return size, pins, obstructed


def main(gds_file, lef_file):
    for path in (gds_file, lef_file):
        if not os.path.isfile(path):
            print("check_gds: error: cannot read %s" % path)
            return 1

    size, pins, obstructed = read_lef(lef_file)
    if size is None or not pins:
        print("check_gds: error: no outline or pins in %s" % lef_file)
        return 1

    layout = pya.Layout()
    layout.read(gds_file)
    dbu = layout.dbu
    errors = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        print("check_gds: error: top cells %s, expected %s alone" % (tops, TOP))
        return 1
    top = layout.cell(TOP)

    # Outline: pins sit on all four edges, so the layout's box is the LEF's.
    box = top.bbox()
    outline = pya.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    if box != outline:
        errors.append("layout box %s against the LEF outline %s" % (box.to_dtype(dbu), outline.to_dtype(dbu)))

    # Each LEF pin: a pin shape over its rectangle and a label inside it
    labels = {}
    shapes = {}
    for name, number in LAYERS.items():
        for datatype in (PIN, LABEL):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((name, shape.text.trans.disp))
            if datatype == PIN:
                shapes[name] = pya.Region(top.shapes(index))
    checked = 0
    for name, pin in pins.items():
        for layer, rect in pin["rects"]:
            box = pya.Box(*[round(value / dbu) for value in rect])
            region = shapes.get(layer, pya.Region())
            if not (pya.Region(box) - region).is_empty():
                errors.append("pin %s: no %s pin shape over %s" % (name, layer, box.to_dtype(dbu)))
        if pin["use"] == "SIGNAL":
            found = [point for layer, point in labels.get(name, [])
                     if any(layer == rect_layer and pya.Box(*[round(v / dbu) for v in rect]).contains(point)
                            for rect_layer, rect in pin["rects"])]
        else:
            found = [point for layer, point in labels.get(name, []) if layer == pin["rects"][0][0]]
        if not found:
            errors.append("pin %s: no label on its pin" % name)
        checked += 1

    # TopVia2 and TopMetal2 belong to the chip.
    for name in CHIP_LAYERS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == LAYERS[name] and not top.begin_shapes_rec(index).at_end():
                errors.append("shapes on %s (%d/%d)" % (name, info.layer, info.datatype))
    if any(name in obstructed for name in CHIP_LAYERS):
        errors.append("the LEF obstructs a layer of the chip")

    # The SRAMs with their own layout
    sram = layout.cell(SRAM)
    if sram is None or sram.is_empty():
        errors.append("no layout of %s" % SRAM)
    else:
        count = sum(1 for instance in top.each_inst() if instance.cell.name == SRAM)
        if count != SRAM_COUNT:
            errors.append("%d instances of %s, expected %d" % (count, SRAM, SRAM_COUNT))
    for cell in layout.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            errors.append("cell %s has no layout" % cell.name)

    print("check_gds: %s, %d cells, box %s um, %d LEF pins compared, obstructed %s"
          % (TOP, layout.cells(), top.bbox().to_dtype(dbu), checked, " ".join(obstructed)))
    for error in errors:
        print("check_gds: error: " + error)
    print("GDS READ-BACK " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


# gds_file and lef_file are set by klayout -rd.
sys.exit(main(gds_file, lef_file))  # noqa: F821
