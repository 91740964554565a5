#!/usr/bin/env python3
"""Lane stimulus for the model loopback testbench."""

import random
import sys
import zlib
from pathlib import Path


def fragment(stream, seq, payload):
    body = bytes([stream, seq & 0xFF, len(payload) >> 8, len(payload) & 0xFF]) + payload
    return body + zlib.crc32(body).to_bytes(4, "little")


def main():
    outdir = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    outdir.mkdir(parents=True, exist_ok=True)
    for lane in range(8):
        rng = random.Random(1000 + lane)
        seqs = [0, 0, 0, 0]
        lines = []
        for n in range(count):
            stream = 4 * lane + n % 4
            payload = bytes(rng.randrange(256) for _ in range(rng.randrange(56, 300)))
            data = fragment(stream, seqs[n % 4], payload)
            seqs[n % 4] += 1
            line = f"{rng.randrange(2, 9)} {data.hex()}"
            # one violation and one missing end per lane
            if n == 5 + lane:
                line += f" V{rng.randrange(len(data))}"
            elif n == 12 + lane:
                line += " N"
            lines.append(line)
        (outdir / f"lane{lane}.txt").write_text("\n".join(lines) + "\n")
    print(f"make_lanes: {count} fragments on each of 8 lanes in {outdir}")


if __name__ == "__main__":
    main()
