#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


def written(name):
    """A name as the netlist spells it: plain, a bit of a bus, or escaped."""
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) or name.startswith("1'b"):
        return name
    return "\\" + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--fault", choices=["si", "se", "spare"], required=True,
                        help="si: skip the flop ahead of the chosen one; se: tie the chosen flop's SE low; "
                             "spare: put the output of a free spare flop on a net of its own, off every chain")
    parser.add_argument("--flop", type=int, default=1000, help="the chosen flop, counted in file order")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    modules = {}
    scan_chains.parse_netlist(args.netlist, modules)
    module = modules[args.module]
    # Free spare flops are on no chain and have their output open, so they are chosen only to be used.
    # QN is the only output of the scan flop.
    flops = [name for name, (cell, pins) in module.instances.items()
             if cell.startswith("SDFH") and not scan_chains.free_spare(name, pins, {"QN"})]
    spares = [name for name, (cell, pins) in module.instances.items()
              if cell.startswith("SDFH") and scan_chains.free_spare(name, pins, {"QN"})]
    qn_of = {module.instances[name][1]["QN"][0]: name for name in flops}
    text = pathlib.Path(args.netlist).read_text()

    if args.fault == "spare":
        if not spares:
            sys.exit("no free spare flop in the netlist")
        victim = spares[args.flop % len(spares)]
        found = re.search(r"\s" + re.escape(written(victim)) + r"\s*\(", text)
        if not found:
            sys.exit(f"instance {victim} not found in the text")
        start = text.index("(", found.start())
        net = "fault_spare_qn"
        pathlib.Path(args.out).write_text(text[:start + 1] + f".QN({net}),\n    " + text[start + 1:])
        print(f"QN of the free spare flop {victim} put on the new net {net}, so it is used and on no chain")
        return

    # The chosen flop must follow another flop on its chain.
    candidates = [name for name in flops if module.instances[name][1]["SI"][0] in qn_of]
    victim = candidates[args.flop % len(candidates)]
    pins = module.instances[victim][1]
    if args.fault == "si":
        ahead = qn_of[pins["SI"][0]]
        old, new = pins["SI"][0], module.instances[ahead][1]["SI"][0]
        pin = "SI"
        note = f"SI of {victim} moved from {old} (QN of {ahead}) to {new}, so {ahead} drops out of its chain"
    else:
        old, new = pins["SE"][0], "1'b0"
        pin = "SE"
        note = f"SE of {victim} tied low instead of {old}"

    found = re.search(r"\s" + re.escape(written(victim)) + r"\s*\(", text)
    if not found:
        sys.exit(f"instance {victim} not found in the text")
    start, end = found.start(), text.index(";", found.start())
    statement, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(written(old)) + r"\s*\)",
                               f".{pin}({written(new)} )", text[start:end])
    if count != 1:
        sys.exit(f"pin {pin} of {victim} not found")
    pathlib.Path(args.out).write_text(text[:start] + statement + text[end:])
    print(note)


if __name__ == "__main__":
    main()
