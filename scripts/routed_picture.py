#!/usr/bin/env python3
"""Routed layout picture."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="layout settings with the regions, macro roles and pin edges")
    parser.add_argument("--floorplan", required=True, help="floorplan report with the region spans")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG")
    return parser.parse_args()


def tcl_table(text, name):
    """Rows of a Tcl list of the form `set NAME { KEY {VALUES} ... }`, as KEY and its list."""
    block = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.MULTILINE | re.DOTALL)
    if block is None:
        sys.exit(f"FAIL: the settings have no table {name}")
    rows = {}
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"\s*(\S+)\s+\{([^}]*)\}\s*", line)
        if match:
            rows[match.group(1)] = match.group(2).split()
        elif line.strip():
            sys.exit(f"FAIL: unparsed line in {name}: {line.strip()}")
    return rows


def tcl_value(text, name):
    match = re.search(r"^set %s (\S+)$" % name, text, re.MULTILINE)
    if match is None:
        sys.exit(f"FAIL: the settings have no value {name}")
    return match.group(1)


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    arguments = parse_arguments()
    with open(arguments.settings) as file:
        settings = file.read()
    region_units = tcl_table(settings, "region_units")
    macro_roles = tcl_table(settings, "macro_roles")
    pin_edges = tcl_table(settings, "pin_edges")
    pin_layers = [tcl_value(settings, "pin_layer_horizontal"), tcl_value(settings, "pin_layer_vertical")]
    signal_range = re.fullmatch(r"M(\d+)-M(\d+)", tcl_value(settings, "signal_layers"))
    if signal_range is None:
        sys.exit("FAIL: the settings' signal_layers is not a range such as M2-M7")
    signal_layers = [f"M{number}" for number in range(int(signal_range.group(1)), int(signal_range.group(2)) + 1)]
    die_margin = float(tcl_value(settings, "die_margin"))

    # Read the region spans that the floorplan placed
    regions = []
    with open(arguments.floorplan) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "region":
                regions.append((fields[1], float(fields[2]), float(fields[3])))
    if sorted(name for name, _, _ in regions) != sorted(region_units):
        sys.exit(f"FAIL: the floorplan report's regions {[name for name, _, _ in regions]} differ from the settings")

    # Read the DEF on LEF views, supplies and LEF pins on layers of their own
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_via_geometry = False
    config.produce_cell_outlines = True
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 10
    config.lef_pins_suffix = ".LEFPIN"
    config.lef_pins_datatype = 11
    config.lef_labels_suffix = ".LEFLABEL"
    config.lef_labels_datatype = 12
    name_property = config.instance_property_name
    layout = db.Layout()
    print(f"Reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    die = top.dbbox()
    core = die.enlarged(-die_margin, -die_margin)
    print(f"Die {die.width():.3f} x {die.height():.3f} um, {top.child_instances()} instances")

    def layer_index(name):
        for index in layout.layer_indexes():
            if layout.get_info(index).name == name:
                return index
        return None

    # Number the macros of each role in name order
    masters = {master for master, _ in macro_roles.values()}
    candidates = [(instance.cell.name, str(instance.property(name_property)), instance.dbbox())
                  for instance in top.each_inst() if instance.cell.name in masters]
    macros = []
    for role, (master, pattern) in macro_roles.items():
        found = [(name, box) for cell, name, box in candidates if cell == master and fnmatch.fnmatchcase(name, pattern)]
        found.sort(key=lambda entry: dictionary_key(entry[0]))
        for index, (name, box) in enumerate(found):
            if box.empty() or box.area() == 0:
                sys.exit(f"FAIL: {name} has no outline, so the LEF view of {master} is missing")
            macros.append((f"{role.replace('_', ' ')} {index}", box))
        print(f"Role {role}: {len(found)} macros")
        if not found:
            sys.exit(f"FAIL: no macro of role {role}")

    # Find the edge of every pin
    pins = []
    for layer_name in pin_layers:
        shapes = layer_index(f"{layer_name}.PIN")
        labels = layer_index(f"{layer_name}.LABEL")
        if shapes is None or labels is None:
            sys.exit(f"FAIL: no pins on {layer_name}")
        names = [(shape.dtext.position(), shape.text_string) for shape in top.shapes(labels).each() if shape.is_text()]
        for shape in top.shapes(shapes).each():
            box = shape.dbbox()
            name = next((text for point, text in names if box.contains(point)), "")
            distances = {
                "left": box.left - die.left, "right": die.right - box.right,
                "bottom": box.bottom - die.bottom, "top": die.top - box.top,
            }
            pins.append((name, min(distances, key=distances.get), box))
    print(f"Pins: {len(pins)} on {' and '.join(pin_layers)}")

    # Add layers for the annotations
    die_layer = layout.layer(1000, 0, "DIE")
    macro_layer = layout.layer(1001, 0, "MACRO")
    region_layer = layout.layer(1002, 0, "REGION")
    pin_layer = layout.layer(1003, 0, "PIN_MARK")
    macro_text_layer = layout.layer(1011, 0, "MACRO_TEXT")
    region_text_layer = layout.layer(1012, 0, "REGION_TEXT")
    pin_text_layer = layout.layer(1013, 0, "PIN_TEXT")

    def add_text(layer, text, x, y, size, rotation=db.DTrans.R0, halign=db.DText.HAlignCenter,
                 valign=db.DText.VAlignCenter):
        label = db.DText(text, db.DTrans(rotation, db.DVector(x, y)))
        label.size = size
        label.halign = halign
        label.valign = valign
        top.shapes(layer).insert(label)

    top.shapes(die_layer).insert(die)

    # Fill the macros and name them by role
    for label, box in macros:
        top.shapes(macro_layer).insert(box)
        size = min(box.width() * 0.45, 4.0)
        add_text(macro_text_layer, label, box.center().x, box.center().y, size, db.DTrans.R90)

    # Frame the regions and list their units
    for name, x0, x1 in regions:
        box = db.DBox(x0, core.bottom, x1, core.top)
        top.shapes(region_layer).insert(box)
        add_text(region_text_layer, name, box.center().x, core.top - 6.0, 8.0)
        size = min(3.0, box.width() / max(len(unit) for unit in region_units[name]))
        for line, unit in enumerate(region_units[name]):
            add_text(region_text_layer, unit, box.center().x, core.top - 14.5 - 1.4 * size * line, size)

    # Mark the pins outside the die and label each edge's group
    mark_length = 1.6
    for name, edge, box in pins:
        if edge == "left":
            mark = db.DBox(die.left - mark_length, box.bottom, die.left, box.top)
        elif edge == "right":
            mark = db.DBox(die.right, box.bottom, die.right + mark_length, box.top)
        elif edge == "bottom":
            mark = db.DBox(box.left, die.bottom - mark_length, box.right, die.bottom)
        else:
            mark = db.DBox(box.left, die.top, box.right, die.top + mark_length)
        top.shapes(pin_layer).insert(mark.enlarged(0.15, 0.15))
    for edge, patterns in pin_edges.items():
        group = [box for name, pin_edge, box in pins if pin_edge == edge]
        if not group:
            continue
        span = db.DBox()
        for box in group:
            span += box
        text = f"{', '.join(patterns)} ({len(group)})"
        if edge == "top":
            add_text(pin_text_layer, text, span.center().x, die.top + mark_length + 2.5, 3.5,
                     valign=db.DText.VAlignBottom)
        elif edge == "bottom":
            add_text(pin_text_layer, text, span.center().x, die.bottom - mark_length - 2.5, 3.5,
                     valign=db.DText.VAlignTop)
        elif edge == "left":
            add_text(pin_text_layer, text, die.left - mark_length - 2.5, die.center().y, 3.5, db.DTrans.R90,
                     valign=db.DText.VAlignBottom)
        else:
            add_text(pin_text_layer, text, die.right + mark_length + 2.5, die.center().y, 3.5, db.DTrans.R270,
                     valign=db.DText.VAlignBottom)

    # Add a legend
    legend = (f"SRAM macros (blue), unit regions (brown), pins (black), signal wires on {signal_layers[0]} "
              f"to {signal_layers[-1]} (light), supplies not drawn")
    add_text(pin_text_layer, legend, die.left, die.bottom - mark_length - 2.5, 3.0,
             halign=db.DText.HAlignLeft, valign=db.DText.VAlignTop)

    # Set up the view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")

    # Take font 2, a sans font that scales with the layout, because the default font keeps its pixel size.
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()

    def show(layer, fill, frame, dither=0, width=1):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Draw the signal wires light and leave out the supplies and cells
    signal_colors = ["#f3d2d2", "#d2e0f3", "#f3e2cc", "#d6ead2", "#e2d6f1", "#d0e9e9"]
    for number, name in enumerate(signal_layers):
        index = layer_index(name)
        if index is None:
            sys.exit(f"FAIL: no wires on {name}")
        color = signal_colors[number % len(signal_colors)]
        show(index, color, color)
    show(die_layer, "#000000", "#6b7280", dither=1)
    show(macro_layer, "#4a6fa5", "#1f3a60", dither=0, width=2)
    show(region_layer, "#000000", "#b45309", dither=1, width=3)
    show(pin_layer, "#111111", "#111111")
    show(macro_text_layer, "#ffffff", "#ffffff")
    show(region_text_layer, "#7c2d12", "#7c2d12")
    show(pin_text_layer, "#000000", "#000000")

    # Save with room for the pin labels
    margin_x = 10.0
    margin_y = 10.0
    target = db.DBox(die.left - margin_x, die.bottom - margin_y, die.right + margin_x, die.top + margin_y)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, target, False)
    print(f"Wrote {arguments.out} ({arguments.width} x {height} px)")


if __name__ == "__main__":
    main()
