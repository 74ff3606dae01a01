#!/usr/bin/env python3
"""Writes a longer random-data case under the name incompressible into FOLDER/tests/cases."""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "cases"))
sys.path.insert(0, str(HERE.parent.parent / "model"))

import bsd_encode  # noqa: E402
import bsd_model  # noqa: E402
import make_cases  # noqa: E402

SEED = 20240612


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="folder to run the bench from")
    parser.add_argument("--blocks", type=int, default=49, help="full blocks of random bytes")
    options = parser.parse_args(arguments)

    rng = random.Random(SEED)
    data = bytes(rng.getrandbits(8) for _ in range(options.blocks * make_cases.FULL_BLOCK + 700))
    case = make_cases.Case("incompressible")
    case.add(bsd_encode.encode(data), source=data)

    model = bsd_model.Model()
    for packet in case.packets:
        model.run(packet)
    for index, result in enumerate(model.results):
        make_cases.check_stream(case, index, result)
    blocks = [block for result in model.results for block in result.blocks]
    full = sum(len(block.sorted_block) == make_cases.FULL_BLOCK for block in blocks)
    assert full == options.blocks, full

    folder = options.folder / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    meta = make_cases.write_case(case, model, folder)
    print(f"incompressible, {full} full blocks of {len(blocks)}: in {meta[0]} beats, out {meta[1]} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
