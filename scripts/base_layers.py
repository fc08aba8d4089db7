#!/usr/bin/env python3
# Compares two GDS files on li1 and every sky130 layer below it, so that a
# change made in the metal layers alone can be shown to leave the base layers.
import argparse
import collections
import os
import sys
import time

import klayout.db as db

# name, GDS layer and datatype, and whether it must hold shapes
LAYERS = [
    ("nwell", 64, 20, True),
    ("diff", 65, 20, True),
    ("tap", 65, 44, True),
    ("poly", 66, 20, True),
    ("licon1", 66, 44, True),
    ("li1", 67, 20, True),
    ("nsdm", 93, 44, True),
    ("psdm", 94, 20, True),
    ("hvtp", 78, 44, True),
    ("npc", 95, 20, True),
    ("pwell", 64, 44, False),
    ("dnwell", 64, 18, False),
    ("lvtn", 125, 44, False),
    ("hvi", 75, 20, False),
    ("nwell.pin", 64, 16, False),
    ("nwell.label", 64, 5, False),
    ("pwell.pin", 122, 16, False),
    ("pwell.label", 64, 59, False),
    ("diff.pin", 65, 16, False),
    ("diff.label", 65, 6, False),
    ("tap.pin", 65, 48, False),
    ("tap.label", 65, 5, False),
    ("poly.pin", 66, 16, False),
    ("poly.label", 66, 5, False),
    ("licon1.pin", 66, 58, False),
    ("li1.pin", 67, 16, False),
    ("li1.label", 67, 5, False),
]


class CheckError(Exception):
    pass


def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} unreadable: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def placements(layout, top):
    # flat number of placements of every cell under the top cell
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not counts[index]:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def polygon_count(layout, counts, layer):
    if layer is None:
        return 0
    kinds = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return sum(sum(1 for _ in layout.cell(index).shapes(layer).each(kinds)) * times
               for index, times in counts.items())


def texts_of(top, layer):
    # flat texts as (string, x, y), counted
    found = collections.Counter()
    if layer is None:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def xor_count(layout_a, top_a, layer_a, layout_b, top_b, layer_b, threads):
    # flat XOR in tiles on several threads; a hierarchical XOR was several
    # times slower wherever the two top cells differ in their instances
    tiles = db.TilingProcessor()
    empty = db.Region()
    if layer_a is not None:
        tiles.input("a", top_a.begin_shapes_rec(layer_a))
    else:
        tiles.input("a", empty)
    if layer_b is not None:
        tiles.input("b", top_b.begin_shapes_rec(layer_b))
    else:
        tiles.input("b", empty)
    result = db.Region()
    tiles.output("result", result)
    tiles.dbu = layout_a.dbu
    tiles.tile_size(300, 300)
    tiles.threads = threads
    tiles.queue("_output(result, a ^ b)")
    tiles.execute("base layer XOR")
    return result.count()


def compare(args):
    started = time.time()
    layout_a, top_a = load(args.gds_a, args.top)
    layout_b, top_b = load(args.gds_b, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    counts_a = placements(layout_a, top_a)
    counts_b = placements(layout_b, top_b)
    print(f"base-layers: top cells {top_a.name} and {top_b.name}, read in {time.time() - started:.0f} s")

    failures = []
    for name, number, datatype, required in LAYERS:
        layer_a = layout_a.find_layer(number, datatype)
        layer_b = layout_b.find_layer(number, datatype)
        if layer_a is None and layer_b is None and not required:
            continue
        texts_a = texts_of(top_a, layer_a)
        texts_b = texts_of(top_b, layer_b)
        count_a = polygon_count(layout_a, counts_a, layer_a) + sum(texts_a.values())
        count_b = polygon_count(layout_b, counts_b, layer_b) + sum(texts_b.values())
        differ = xor_count(layout_a, top_a, layer_a, layout_b, top_b, layer_b, args.threads)
        differ += sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        print(f"base-layers: {name} {number}/{datatype} shapes A {count_a}, B {count_b}, differ {differ}")
        if count_a == 0 and count_b == 0:
            failures.append(f"{name} empty in both")
        elif differ:
            failures.append(f"{name} {differ}")
    print(f"base-layers: compared in {time.time() - started:.0f} s")
    if failures:
        print("base-layers: FAIL " + ", ".join(failures))
        return 1
    print("base-layers: PASS")
    return 0


def inject(args):
    # one li1-bearing instance of the top cell moved by 0.5 um, preferring a
    # cell whose only base layer is li1 so that the change stays on li1
    layout, top = load(args.gds_b, args.top)
    li1 = layout.find_layer(67, 20)
    if li1 is None:
        raise CheckError(f"{args.gds_b} has no li1")
    base = [layout.find_layer(number, datatype) for _, number, datatype, _ in LAYERS]
    base = [layer for layer in base if layer is not None and layer != li1]

    def holds(cell, layer):
        return not cell.begin_shapes_rec(layer).at_end()

    only_li1 = set()
    with_li1 = set()
    for cell in layout.each_cell():
        if holds(cell, li1):
            with_li1.add(cell.cell_index())
            if not any(holds(cell, layer) for layer in base):
                only_li1.add(cell.cell_index())
    chosen = fallback = None
    for instance in top.each_inst():
        if instance.is_regular_array():
            continue
        if instance.cell_index in only_li1:
            chosen = instance
            break
        if fallback is None and instance.cell_index in with_li1:
            fallback = instance
    chosen = chosen or fallback
    if chosen is None:
        raise CheckError("no instance with li1 in the top cell")
    name = layout.cell(chosen.cell_index).name
    before = chosen.trans
    chosen.transform(db.Trans(db.Vector(round(0.5 / layout.dbu), 0)))
    layout.write(args.copy)
    print(f"base-layers: move_li1 moved {name} at {before} by 0.5 um in x, written to {args.copy}")


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files on li1 and the layers below it")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell name, when a file has several")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--inject", choices=("move_li1",))
    parser.add_argument("--copy", help="broken copy of GDS_B written by --inject")
    args = parser.parse_args()
    try:
        if args.inject:
            if not args.copy:
                raise CheckError("--inject needs --copy")
            inject(args)
            return 0
        return compare(args)
    except CheckError as error:
        print(f"base-layers: FAIL {error}")
        return 1
    except Exception as error:
        # a crash must read as a failure, never as a missing result
        print(f"base-layers: FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
