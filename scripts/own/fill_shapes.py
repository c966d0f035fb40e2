"""Metal fill squares of the chip GDS as box lists for the chip database and for each lane instance."""

import os
import sys
from pathlib import Path

import klayout.db as db

TOP = os.environ.get("OWN_CHIP_NAME", "uruk_chip")
LANE = os.environ.get("OWN_LANE_NAME", "uruk_lane")
FILL = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def fail(message):
    sys.exit(f"fill_shapes.py: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: fill_shapes.py GDS OUTPUT_FOLDER")
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    if not source.is_file():
        fail(f"no layout at {source}")
    folder.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    try:
        layout.read(str(source))
    except RuntimeError as error:
        fail(f"{source} is not a readable layout: {error}")
    if not layout.has_cell(TOP):
        fail(f"{source} has no cell {TOP}")
    top = layout.cell(TOP)

    # Database units of 1 nm, as in the OpenROAD databases
    scale = layout.dbu / 0.001
    if abs(scale - round(scale)) > 1e-9:
        fail(f"database unit {layout.dbu} um is not a multiple of 1 nm")
    scale = round(scale)

    # Fill lies flat in the top cell only, as the fill step draws it. Fill in
    # a child cell would be missed below, so it stops the run.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL)
            if index is not None and not cell.shapes(index).is_empty():
                fail(f"{name} fill in cell {cell.name}, below the top cell")

    lanes = []
    for instance in top.each_inst():
        if instance.cell.name == LANE:
            if instance.is_regular_array() or instance.size() != 1:
                fail("a lane placed as an array")
            lanes.append((instance.bbox(), instance.cplx_trans.inverted()))
    if not lanes:
        fail(f"no {LANE} instance in {TOP}")

    chip_file = open(folder / "chip.fill", "w")
    lane_files = []
    for bbox, _ in lanes:
        stream = open(folder / f"lane_{bbox.left * scale}_{bbox.bottom * scale}.fill", "w")
        stream.write(f"lane {bbox.left * scale} {bbox.bottom * scale} {bbox.right * scale} {bbox.top * scale}\n")
        lane_files.append(stream)

    counts = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        counts[name] = 0
        if index is None:
            continue
        inside = [0] * len(lanes)
        for shape in top.shapes(index).each():
            if not shape.is_box():
                fail(f"{name} fill shape that is not a box at {shape.bbox()}")
            box = shape.box
            chip_file.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
            counts[name] += 1

            # Squares over a lane couple to the lane's own wires, which the
            # chip database holds only as an obstruction. They go into the
            # lane's database as well, clipped to its outline, in its own
            # coordinates.
            for position, (bbox, to_lane) in enumerate(lanes):
                clipped = box & bbox
                if clipped.empty() or clipped.width() == 0 or clipped.height() == 0:
                    continue
                local = to_lane * clipped
                lane_files[position].write(
                    f"{name} {local.left * scale} {local.bottom * scale} {local.right * scale} {local.top * scale}\n")
                inside[position] += 1
        print(f"FILL_SHAPES {name} {counts[name]} " + " ".join(
            f"lane_{lanes[position][0].left * scale}_{lanes[position][0].bottom * scale}={count}"
            for position, count in enumerate(inside)))

    chip_file.close()
    for stream in lane_files:
        stream.close()
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        fail(f"{source} has no metal fill on {', '.join(empty)} (layer datatype {FILL})")
    print(f"FILL_SHAPES total {sum(counts.values())}")


main()
