#!/usr/bin/env python3
# Lane bench against the reference model

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import erinite_model


# Read the tiles that the lane bench wrote with +dump
def read_dump(path):
    lines = pathlib.Path(path).read_text().split("\n")
    tiles = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "tile" or len(words) != 3:
            raise SystemExit("%s:%d: expected a tile line" % (path, index + 1))
        limit, reset = int(words[1]), int(words[2])
        pixels = [int(token, 16) for token in " ".join(lines[index + 1:index + 17]).split()]
        bits = lines[index + 17].strip()
        if len(pixels) != erinite_model.TILE_PIXELS or set(bits) - {"0", "1"}:
            raise SystemExit("%s:%d: malformed tile" % (path, index + 1))
        tiles.append((limit, reset, pixels, bits))
        index += 18
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="file written by the lane bench with +dump=FILE")
    arguments = parser.parse_args()

    tiles = read_dump(arguments.dump)
    if not tiles:
        raise SystemExit("no tiles in %s" % arguments.dump)

    # Compare every tile's code with the model's
    failed = 0
    for number, (limit, reset, pixels, bits) in enumerate(tiles):
        expected = erinite_model.code_tile(pixels, limit, reset)
        if bits != expected:
            failed += 1
            first = next((i for i, (x, y) in enumerate(zip(bits, expected)) if x != y),
                         min(len(bits), len(expected)))
            print("tile %d (LIMIT %d, RESET %d): %d bits, model %d, first difference at bit %d"
                  % (number, limit, reset, len(bits), len(expected), first))
    print("%d tiles compared with the model, %d differ" % (len(tiles), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
