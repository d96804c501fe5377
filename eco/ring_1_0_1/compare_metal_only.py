#!/usr/bin/env python3
# Metal-only comparison of two layouts
import argparse
import collections
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the earlier layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--before-def", required=True, help="DEF of the earlier layout")
    parser.add_argument("--after-def", required=True, help="DEF of the changed layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer names")
    parser.add_argument("--allow", required=True, help="layers that may differ, with commas between them (M8,V8,M9)")
    return parser.parse_args()


class Result:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def layer_names(tech_path):
    # Read the DEF layer map of the technology file, NAME : layer/datatype
    text = open(tech_path).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"{tech_path}: no layer map")
    return names


def name_of(names, info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def base_layer(names, info):
    # A layer's fill, label and pin datatypes belong to its drawing layer
    drawn = names.get((info.layer, 0))
    return drawn if drawn else name_of(names, info).split(".")[0]


def read_gds(path, top_name):
    print(f"Reading {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path}: no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def shapes_key(cell, index):
    # Every shape of a cell on one layer, as sorted text, so that the same shapes in another order compare equal
    return sorted(str(shape) for shape in cell.shapes(index).each())


def top_instances(top):
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[(instance.cell.name, str(instance.cplx_trans), str(instance.array_a()) if instance.is_regular_array() else "",
                str(instance.array_b()) if instance.is_regular_array() else "",
                instance.na if instance.is_regular_array() else 1, instance.nb if instance.is_regular_array() else 1)] += 1
    return placed


def cell_layers(layout, cell, names):
    return {base_layer(names, layout.get_info(index)) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def def_sections(path):
    # Statements of the COMPONENTS, PINS, NETS and SPECIALNETS sections, each section a list of statements
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if match is None:
            raise ValueError(f"{path}: no {name} section")
        sections[name] = [" ".join(statement.split()) for statement in match.group(1).split(";") if statement.strip()]
    return sections


def component_places(statements):
    places = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        if match is None:
            raise ValueError(f"unparsed component: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        places[match.group(1)] = (match.group(2), place.groups() if place else "unplaced")
    return places


def special_lines(statements, allowed):
    # Split each special net's shapes into those on the allowed layers and the rest
    kept = collections.Counter()
    changeable = collections.Counter()
    for statement in statements:
        parts = re.split(r" (?=\+ (?:ROUTED|FIXED|COVER|SHIELD) |NEW )", statement)
        net = parts[0]
        for part in parts[1:]:
            words = part.replace("+ ROUTED ", "").replace("+ FIXED ", "").replace("+ COVER ", "").replace("NEW ", "").split()
            layer = words[0] if words else ""
            via = re.search(r"\) (via\S+)$", part)
            via_layers = re.match(r"via(\d+)_(\d+)_", via.group(1)) if via else None
            on_allowed = layer in allowed and (not via_layers or f"V{via_layers.group(1)}" in allowed)
            (changeable if on_allowed else kept)[(net, words[0] if words else "", " ".join(words[1:]))] += 1
    return kept, changeable


def main():
    arguments = parse_arguments()
    allowed = set(arguments.allow.split(","))
    names = layer_names(arguments.tech)
    result = Result()

    # Instances, their masters, places and orientations in the DEF
    before_def = def_sections(arguments.before_def)
    after_def = def_sections(arguments.after_def)
    before_places = component_places(before_def["COMPONENTS"])
    after_places = component_places(after_def["COMPONENTS"])
    added = sorted(set(after_places) - set(before_places))
    removed = sorted(set(before_places) - set(after_places))
    changed = sorted(name for name in set(before_places) & set(after_places) if before_places[name] != after_places[name])
    for name in (added + removed + changed)[:10]:
        print(f"  {name}: {before_places.get(name, 'absent')} -> {after_places.get(name, 'absent')}")
    result.check(not added and not removed and not changed,
                 f"DEF instances: {len(after_places)} with {len(added)} added, {len(removed)} removed and "
                 f"{len(changed)} with another master, place or orientation")
    result.check(before_def["PINS"] == after_def["PINS"], f"DEF pins: {len(after_def['PINS'])}, the same shapes and places")
    result.check(before_def["NETS"] == after_def["NETS"], f"DEF signal nets: {len(after_def['NETS'])}, the same wires")
    before_kept, before_changeable = special_lines(before_def["SPECIALNETS"], allowed)
    after_kept, after_changeable = special_lines(after_def["SPECIALNETS"], allowed)
    result.check(before_kept == after_kept,
                 f"DEF supply shapes off {', '.join(sorted(allowed))}: {sum(after_kept.values())}, "
                 f"{sum((after_kept - before_kept).values())} added and {sum((before_kept - after_kept).values())} removed")
    print(f"  DEF supply shapes on {', '.join(sorted(allowed))}: {sum((after_changeable - before_changeable).values())} added, "
          f"{sum((before_changeable - after_changeable).values())} removed")

    # Cells of both layouts, and which layers the cells draw
    before, before_top = read_gds(arguments.before, arguments.top)
    after, after_top = read_gds(arguments.after, arguments.top)
    result.check(abs(before.dbu - after.dbu) < 1e-12, f"database unit {after.dbu} um in both")
    before_cells = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    after_cells = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    before_indexes = layer_indexes(before)
    after_indexes = layer_indexes(after)
    drawn = set()
    for name, cell in after_cells.items():
        if not name.startswith("VIA_"):
            drawn |= cell_layers(after, cell, names)
    print(f"The cells draw {', '.join(sorted(drawn))}")
    result.check(not (drawn & allowed), f"no cell draws the layers that may differ ({', '.join(sorted(allowed))})")

    # Every cell the same on every layer, and only via cells of the allowed layers new
    different_cells = []
    for name in sorted(set(before_cells) | set(after_cells)):
        if name not in before_cells or name not in after_cells:
            cell = after_cells.get(name) or before_cells.get(name)
            layout = after if name in after_cells else before
            if not name.startswith("VIA_") or not cell_layers(layout, cell, names) <= allowed:
                different_cells.append(f"{name} only in the {'changed' if name in after_cells else 'earlier'} layout")
            continue
        for key in set(before_indexes) | set(after_indexes):
            before_shapes = shapes_key(before_cells[name], before_indexes[key]) if key in before_indexes else []
            after_shapes = shapes_key(after_cells[name], after_indexes[key]) if key in after_indexes else []
            if before_shapes != after_shapes:
                different_cells.append(f"{name} on {names.get(key, key)}")
    for text in different_cells[:10]:
        print(f"  {text}")
    result.check(not different_cells, f"cells: {len(after_cells)}, {len(different_cells)} differ off the allowed layers")

    # Instances in the top cell: cells in the same places, vias only on the allowed layers may differ
    before_placed = top_instances(before_top)
    after_placed = top_instances(after_top)
    differing = (after_placed - before_placed) + (before_placed - after_placed)
    off_allowed = collections.Counter()
    for key, count in differing.items():
        layout, cells = (after, after_cells) if key[0] in after_cells else (before, before_cells)
        if not key[0].startswith("VIA_") or not cell_layers(layout, cells[key[0]], names) <= allowed:
            off_allowed[key] = count
    for key in list(off_allowed)[:10]:
        print(f"  instance {key[0]} at {key[1]}")
    result.check(not off_allowed, f"top instances: {sum(after_placed.values())}, {sum(off_allowed.values())} placed "
                 f"differently off the allowed layers, {sum(differing.values()) - sum(off_allowed.values())} vias on them")

    # Top shapes of every layer but the allowed ones unchanged
    changed_layers = []
    for key in sorted(set(before_indexes) | set(after_indexes)):
        layer = base_layer(names, before.get_info(before_indexes[key]) if key in before_indexes else after.get_info(after_indexes[key]))
        if layer in allowed:
            continue
        before_shapes = before_top.shapes(before_indexes[key]) if key in before_indexes else None
        after_shapes = after_top.shapes(after_indexes[key]) if key in after_indexes else None
        before_count = before_shapes.size() if before_shapes is not None else 0
        after_count = after_shapes.size() if after_shapes is not None else 0
        same = before_count == after_count
        if same and before_count:
            same = (db.Region(before_shapes) ^ db.Region(after_shapes)).is_empty()
        if not same:
            changed_layers.append(f"{names.get(key, key)} ({before_count} shapes before, {after_count} after)")
    for text in changed_layers:
        print(f"  {text}")
    result.check(not changed_layers, f"top shapes off the allowed layers: {len(changed_layers)} layers differ")

    # Say how much changed on the allowed layers, flat, with the vias
    print("Change on the allowed layers, flattened")
    print(f"  {'layer':8} {'shapes before':>14} {'shapes after':>13} {'area added um2':>15} {'area removed um2':>17}")
    for key in sorted(set(before_indexes) | set(after_indexes)):
        info = before.get_info(before_indexes[key]) if key in before_indexes else after.get_info(after_indexes[key])
        if base_layer(names, info) not in allowed:
            continue
        before_region = db.Region(before_top.begin_shapes_rec(before_indexes[key])) if key in before_indexes else db.Region()
        after_region = db.Region(after_top.begin_shapes_rec(after_indexes[key])) if key in after_indexes else db.Region()
        area_added = (after_region - before_region).area() * after.dbu ** 2
        area_removed = (before_region - after_region).area() * after.dbu ** 2
        print(f"  {name_of(names, info):8} {before_region.count():14} {after_region.count():13} {area_added:15.3f} {area_removed:17.3f}")

    if result.failures:
        print(f"FAIL: {arguments.after} differs from {arguments.before} beyond {', '.join(sorted(allowed))} ({result.failures} checks)")
        return 1
    print(f"PASS: {arguments.after} differs from {arguments.before} on {', '.join(sorted(allowed))} alone")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
