import argparse
import collections
import re
import sys

import klayout.db as db


def could_not_run(text):
    print(f"FAIL lef_gds: could not run: {text}")
    sys.exit(2)


def notch_blockages(def_file):
    # BLOCKAGES: the routing obstructions that the floorplan puts over the notch
    found = collections.defaultdict(list)
    inside = False
    with open(def_file) as file:
        for line in file:
            if line.startswith("BLOCKAGES"):
                inside = True
            elif inside and line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    found[match.group(1)].append(tuple(int(value) for value in match.groups()[1:]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off abstract with the GDS of the same level.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for the GDS layer map")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, whose routing blockages mark the notch that the abstract leaves free")
    arguments = parser.parse_args()
    failures = []

    # LAYER MAP
    # The DEF was streamed with the technology's map: NAME, NAME.PIN and NAME.LABEL.
    try:
        technology = db.Technology()
        technology.load(arguments.tech)
        with open(arguments.tech) as file:
            mapping = dict(re.findall(r"'(\S+) : (\d+/\d+)'", file.read()))
    except Exception as error:
        could_not_run(f"{arguments.tech}: {error}")
    metals = [name for name in mapping if re.fullmatch(r"M\d", name)]
    mask_layers = [name for name in mapping if name not in ("DIEAREA", "BOUNDARY")]
    if not metals or "DIEAREA" not in mapping:
        could_not_run(f"no metal layers or die area in the layer map of {arguments.tech}")

    # ABSTRACT
    # Read as KLayout reads LEF: LAYER.PIN, LAYER.LABEL, LAYER.OBS and OUTLINE.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [arguments.tech_lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    abstract = db.Layout()
    try:
        abstract.read(arguments.lef, options)
    except Exception as error:
        could_not_run(f"{arguments.lef}: {error}")
    macro = abstract.cell(arguments.top)
    if macro is None:
        could_not_run(f"{arguments.lef} has no macro {arguments.top}")
    lef_layers = {}
    for index in abstract.layer_indexes():
        lef_layers[abstract.get_info(index).name] = index

    def lef_region(name):
        index = lef_layers.get(name)
        return db.Region(macro.shapes(index)) if index is not None else db.Region()

    def lef_labels(name):
        index = lef_layers.get(name)
        if index is None:
            return []
        return [(shape.text.string, shape.text.x, shape.text.y) for shape in macro.shapes(index).each(db.Shapes.STexts)]

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        could_not_run(f"{arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        could_not_run(f"{arguments.gds} has no cell {arguments.top}")
    scale = abstract.dbu / layout.dbu

    def gds_index(name):
        layer, datatype = (int(value) for value in mapping[name].split("/"))
        return layout.find_layer(layer, datatype)

    def to_gds(box):
        return db.Box(round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))

    # SIZE
    outline = lef_region("OUTLINE").bbox()
    die_index = gds_index("DIEAREA")
    die = top.bbox_per_layer(die_index) if die_index is not None else db.Box()
    print(f"lef_gds: {arguments.top} size LEF {outline.width() * abstract.dbu:.3f} x {outline.height() * abstract.dbu:.3f} um, "
          f"GDS die {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um, "
          f"GDS cell {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")
    if die.empty() or to_gds(outline) != die:
        failures.append(f"the abstract's outline {outline.to_dtype(abstract.dbu)} is not the GDS die area {die.to_dtype(layout.dbu)}")
    if not die.empty() and not top.bbox().inside(die):
        failures.append(f"the GDS cell {top.bbox()} reaches outside its die area {die}")

    # PINS
    # The same pin shapes on every layer and the same labels, by name and
    # position, in the abstract and in the top cell of the GDS itself.
    lef_pin_names = set()
    gds_pin_names = set()
    for name in metals:
        lef_boxes = sorted(to_gds(polygon.bbox()) for polygon in lef_region(f"{name}.PIN").each())
        pin_index = gds_index(f"{name}.PIN")
        gds_boxes = sorted(shape.bbox() for shape in top.shapes(pin_index).each(db.Shapes.SBoxes | db.Shapes.SPolygons)) \
            if pin_index is not None else []
        lef_texts = sorted((text, round(x * scale), round(y * scale)) for text, x, y in lef_labels(f"{name}.LABEL"))
        label_index = gds_index(f"{name}.LABEL")
        gds_texts = sorted((shape.text.string, shape.text.x, shape.text.y)
                           for shape in top.shapes(label_index).each(db.Shapes.STexts)) if label_index is not None else []
        lef_pin_names |= {text for text, _, _ in lef_texts}
        gds_pin_names |= {text for text, _, _ in gds_texts}
        if lef_boxes or gds_boxes:
            print(f"lef_gds: {arguments.top} {name} pin shapes LEF {len(lef_boxes)}, GDS {len(gds_boxes)}, "
                  f"{len(set(lef_boxes) & set(gds_boxes))} in both; "
                  f"labels LEF {len(lef_texts)}, GDS {len(gds_texts)}")
        for box in sorted(set(lef_boxes) ^ set(gds_boxes))[:5]:
            side = "abstract" if box in lef_boxes else "GDS"
            failures.append(f"{name} pin shape {box.to_dtype(layout.dbu)} is only in the {side}")
        if len(lef_boxes) != len(gds_boxes) or set(lef_boxes) != set(gds_boxes):
            failures.append(f"{name}: {len(lef_boxes)} pin shapes in the abstract, {len(gds_boxes)} in the GDS")
        # A label stands at its pin's centre, which the abstract's coarser unit
        # can round by one step.
        lef_by_name = {text: (x, y) for text, x, y in lef_texts}
        for text, x, y in gds_texts:
            if text not in lef_by_name:
                failures.append(f"{name} pin {text} is not in the abstract")
            elif abs(lef_by_name[text][0] - x) > scale or abs(lef_by_name[text][1] - y) > scale:
                lx, ly = lef_by_name[text]
                failures.append(f"{name} pin {text} is at {lx * layout.dbu:.3f} {ly * layout.dbu:.3f} in the abstract, "
                                f"at {x * layout.dbu:.3f} {y * layout.dbu:.3f} in the GDS")
        for text in set(lef_by_name) - {text for text, _, _ in gds_texts}:
            failures.append(f"{name} pin {text} of the abstract is not a pin of the GDS's top cell")
    print(f"lef_gds: {arguments.top} pins LEF {len(lef_pin_names)}, GDS {len(gds_pin_names)}, "
          f"{len(lef_pin_names & gds_pin_names)} in both")

    # OBSTRUCTIONS
    # Every metal shape of the GDS, the cells' and blocks' included, lies under
    # the abstract's obstructions or pins of its layer, so nothing inside shows.
    # The notch is left out here, and below no shape may lie in it.
    notch = db.Region()
    if arguments.def_file:
        def_scale = 1.0
        with open(arguments.def_file) as file:
            for line in file:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    def_scale = 1.0 / (int(match.group(1)) * layout.dbu)
                    break
        for boxes in notch_blockages(arguments.def_file).values():
            for values in boxes:
                notch.insert(db.Box(*(round(value * def_scale) for value in values)))
        notch.merge()
    for name in metals:
        index = gds_index(name)
        pin_index = gds_index(f"{name}.PIN")
        extent = db.Box()
        for layer_index in (index, pin_index):
            if layer_index is not None:
                extent += top.bbox_per_layer(layer_index)
        if extent.empty():
            continue
        cover = db.Region([to_gds(polygon.bbox()) for polygon in (lef_region(f"{name}.OBS") + lef_region(f"{name}.PIN")).each()])
        uncovered = db.Region(extent) - notch - cover
        if not uncovered.is_empty():
            failures.append(f"{name}: GDS shapes in {extent.to_dtype(layout.dbu)} are not all under the abstract's "
                            f"obstructions (first gap {uncovered.bbox().to_dtype(layout.dbu)})")

    # NOTCH
    # The routing blockages of the DEF mark the notch. The abstract leaves each
    # one free of obstructions and pins, so that the chip reaches the image
    # pins through it, and no GDS shape of any layer lies inside it.
    if arguments.def_file:
        blockages = notch_blockages(arguments.def_file)
        if not blockages:
            could_not_run(f"no routing blockages in {arguments.def_file}")
        def_scale = 1.0
        with open(arguments.def_file) as file:
            for line in file:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    def_scale = 1.0 / (int(match.group(1)) * layout.dbu)
                    break
        for name, boxes in sorted(blockages.items()):
            obstructed = lef_region(f"{name}.OBS")
            for values in boxes:
                box = db.Box(*(round(value * def_scale) for value in values))
                inner = box.enlarged(-1, -1)
                covered = db.Region(inner) & db.Region([to_gds(polygon.bbox()) for polygon in obstructed.each()])
                if not covered.is_empty():
                    failures.append(f"{name}: the abstract obstructs {covered.bbox().to_dtype(layout.dbu)} inside the "
                                    f"notch {box.to_dtype(layout.dbu)}")
                shapes = 0
                for layer_name in mask_layers:
                    index = gds_index(layer_name)
                    if index is not None:
                        shapes += sum(1 for _ in top.begin_shapes_rec_overlapping(index, inner))
                pins = sum(1 for polygon in lef_region(f"{name}.PIN").each() if to_gds(polygon.bbox()).overlaps(inner))
                print(f"lef_gds: {arguments.top} {name} notch {box.to_dtype(layout.dbu)}: free in the abstract "
                      f"{'yes' if covered.is_empty() else 'no'}, GDS shapes inside {shapes}, abstract pins inside {pins}")
                if shapes:
                    failures.append(f"{name}: {shapes} GDS shapes lie inside the blockage {box.to_dtype(layout.dbu)}")
                if pins:
                    failures.append(f"{name}: {pins} pins of the abstract lie inside the blockage")

    for failure in failures:
        print(f"FAIL lef_gds: {failure}")
    if failures:
        sys.exit(1)
    print(f"lef_gds: {arguments.top} PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        could_not_run(f"{type(error).__name__}: {error}")
