#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"


def module_blocks(text):
    """Splits a model file into (name, text) pieces, with name None for text between modules."""
    pieces = []
    position = 0
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.M | re.S):
        pieces.append((None, text[position:match.start()]))
        pieces.append((match.group(1), match.group(0)))
        position = match.end()
    pieces.append((None, text[position:]))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cell left to a model of our own")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s", pathlib.Path(netlist).read_text()))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used})

    kit_files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*.v"))
    if not kit_files:
        sys.exit(f"no cell models in {args.kit}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = set()
    for flavour in flavours:
        for kit_file in kit_files:
            pieces = []
            for name, block in module_blocks(kit_file.read_text()):
                if name is None:
                    # Primitives are defined once, in the first flavour's copy, behind their own guards.
                    pieces.append(block)
                    continue
                cell = name.replace(KIT_SUFFIX, "_ASAP7_75t_" + flavour)
                if cell in args.skip:
                    continue
                pieces.append(block.replace(name, cell, 1))
                written.add(cell)
            target = out / kit_file.name.replace("_RVT_", f"_{flavour}_")
            target.write_text("".join(pieces))

    # Taps, fillers and decaps have no pins and no model in the kit's files.
    physical = sorted(name for name in used - written if re.match(r"^(TAPCELL|FILLER|DECAP)", name))
    (out / "physical_cells.v").write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    written |= set(physical)

    missing = sorted(used - written - set(args.skip))
    if missing:
        sys.exit("no model for " + ", ".join(missing))
    print(f"{len(written)} cell models for {', '.join(flavours)} in {out}")


if __name__ == "__main__":
    main()
