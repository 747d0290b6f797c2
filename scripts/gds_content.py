#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

import klayout.db as db


def properties(layout, number):
    return sorted(f"{name}={value}" for name, value in layout.properties(number))


# Every shape as text in database units. Boxes and rectangular polygons read the same, since a GDS
# writer may store a rectangle either way, and KLayout gives polygons a fixed start and orientation.
def shape_text(layout, shape):
    if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
        text = f"box {shape.bbox()}"
    elif shape.is_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_path():
        path = shape.path
        text = f"path {path} w={path.width} bx={path.bgn_ext} ex={path.end_ext} round={path.round}"
    elif shape.is_text():
        label = shape.text
        text = f"text {label} size={label.size} font={label.font} halign={label.halign} valign={label.valign}"
    else:
        raise ValueError(f"shape of unknown kind: {shape}")
    if shape.prop_id:
        text += f" properties={properties(layout, shape.prop_id)}"
    return text


# Arrays are taken apart, so that an array and its single instances read the same.
def instance_lines(layout, cell):
    lines = []
    for instance in cell.each_inst():
        name = instance.cell.name
        extra = f" properties={properties(layout, instance.prop_id)}" if instance.prop_id else ""
        for trans in instance.cell_inst.each_cplx_trans():
            lines.append(f"{name} {trans}{extra}")
    return sorted(lines)


def content(path):
    layout = db.Layout()
    layout.read(path)
    digest = hashlib.sha256()
    digest.update(f"dbu {layout.dbu:.9g}\n".encode())
    tops = sorted(cell.name for cell in layout.top_cells())
    digest.update(f"tops {' '.join(tops)}\n".encode())
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                 layout.get_info(index).datatype))
    detail = []
    counts = {"cells": 0, "instances": 0, "shapes": 0}
    names = [cell.name for cell in layout.each_cell()]
    if len(set(names)) != len(names):
        sys.exit(f"FAIL gds_content: {path} holds cells of the same name")
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        counts["cells"] += 1
        part = hashlib.sha256()
        lines = instance_lines(layout, cell)
        counts["instances"] += len(lines)
        part.update("".join(f"instance {line}\n" for line in lines).encode())
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            texts = sorted(shape_text(layout, shape) for shape in shapes.each())
            counts["shapes"] += len(texts)
            layer = hashlib.sha256("".join(f"{line}\n" for line in texts).encode()).hexdigest()
            part.update(f"layer {info.layer}/{info.datatype} {len(texts)} {layer}\n".encode())
            detail.append(f"{cell.name} {info.layer}/{info.datatype} {len(texts)} {layer}")
        detail.append(f"{cell.name} instances {len(lines)} {hashlib.sha256(''.join(lines).encode()).hexdigest()}")
        digest.update(f"cell {cell.name} {part.hexdigest()}\n".encode())
    return digest.hexdigest(), counts, tops, detail


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The record of a released engine: its DEF's checksum and its GDS's content, both of which the release
# run's sign-off report must list as read.
def record(args, value, counts, tops):
    with open(args.record_report) as stream:
        inputs = json.load(stream).get("inputs", {})
    def_digest, gds_digest = sha256(args.record_def), sha256(args.gds[0])
    listed = set(inputs.values())
    for path, digest in ((args.record_def, def_digest), (args.gds[0], gds_digest)):
        if digest not in listed:
            sys.exit(f"FAIL gds_content: {path} (sha256 {digest[:12]}) is not among the files that "
                     f"{args.record_report} read")
    lines = [
        f"# The released engine, written by make engine-released-record (scripts/gds_content.py) from {args.record_run}.",
        "# The GDS is the one that run's engine sign-off read. A merge of the same DEF at another time differs",
        "# in its bytes but not in its content.",
        f"def_sha256 {def_digest}",
        f"gds_sha256 {gds_digest}",
        f"gds_content_sha256 {value}",
        f"gds_content_counts top {' '.join(tops)}, {counts['cells']} cells, {counts['instances']} instances, "
        f"{counts['shapes']} shapes",
    ]
    with open(args.record, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hash of a GDS file's cells, hierarchy and shapes, "
                                                 "without its time stamps and record order.")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--expect", help="the content hash that every file must give")
    parser.add_argument("--detail", help="write each cell's and layer's hash here (first file only)")
    parser.add_argument("--record", help="write the record of a released engine here (one GDS only)")
    parser.add_argument("--record-def", help="the DEF that the GDS was merged from")
    parser.add_argument("--record-report", help="the sign-off report of the release run")
    parser.add_argument("--record-run", help="which run, in words")
    args = parser.parse_args()
    if args.record and (len(args.gds) != 1 or not (args.record_def and args.record_report and args.record_run)):
        parser.error("--record takes one GDS, --record-def, --record-report and --record-run")
    failed = False
    for number, path in enumerate(args.gds):
        try:
            value, counts, tops, detail = content(path)
        except (RuntimeError, OSError, ValueError) as error:
            print(f"FAIL gds_content: {path}: {error}")
            failed = True
            continue
        if args.detail and number == 0:
            with open(args.detail, "w") as stream:
                stream.write("\n".join(detail) + "\n")
        print(f"{value} {path} top {' '.join(tops)}, {counts['cells']} cells, {counts['instances']} instances, "
              f"{counts['shapes']} shapes")
        if args.expect and value != args.expect:
            print(f"FAIL gds_content: {path} gives {value}, not {args.expect}")
            failed = True
        if args.record:
            record(args, value, counts, tops)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
