#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--name", required=True, help="the row to apply")
    parser.add_argument("--out", required=True, help="folder for the changed copy and the file list")
    parser.add_argument("files", nargs="+", help="the file list, in compilation order")
    args = parser.parse_args()

    with open(args.table, newline="") as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t", quoting=csv.QUOTE_NONE)
                if row["name"] == args.name]
    if len(rows) != 1:
        sys.exit(f"{len(rows)} rows named {args.name} in {args.table}")
    row = rows[0]

    source = pathlib.Path(row["file"]).read_text()
    count = source.count(row["find"])
    if count != 1:
        sys.exit(f"'{row['find']}' occurs {count} times in {row['file']}, not once")
    if row["file"] not in args.files:
        sys.exit(f"{row['file']} is not in the file list")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = out / pathlib.Path(row["file"]).name
    changed.write_text(source.replace(row["find"], row["replace"]))
    files = [str(changed) if name == row["file"] else name for name in args.files]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{row['top']}\t{row['test']}\t{row['expect']}")


if __name__ == "__main__":
    main()
