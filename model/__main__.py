"""Command line: python3 -m model vectors DIR, samples ..., or quality"""

import argparse
import pathlib
import sys

from .channel import channel_samples
from .checksum import make_test_packet
from .srrc import filter_quality

VECTOR_SAMPLES = 4000
TEST_PACKETS = 8

# file name: (channel, qam256, depth code, test packets)
VECTOR_CASES = {
    "ch0_qam64_depth0.hex": (0, False, 0, TEST_PACKETS),
    "ch1_qam256_depth0.hex": (1, True, 0, TEST_PACKETS),
    "ch2_qam64_depth2.hex": (2, False, 2, TEST_PACKETS),
    "ch3_qam256_depth4.hex": (3, True, 4, TEST_PACKETS),
    "null_qam64_depth0.hex": (0, False, 0, 0),
}


def hex_lines(samples):
    return "".join(f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}\n" for i, q in samples)


def write_vectors(directory, taps):
    directory.mkdir(parents=True, exist_ok=True)
    for name, (channel, qam256, depth_code, packets) in VECTOR_CASES.items():
        segment = (qam256, depth_code, [make_test_packet(channel, index) for index in range(packets)])
        samples = channel_samples([segment], VECTOR_SAMPLES, taps)
        (directory / name).write_text(hex_lines(samples))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write the reference vectors of the coding chapter")
    vectors.add_argument("directory", type=pathlib.Path)
    vectors.add_argument("--taps", type=int, default=10)

    samples = commands.add_parser("samples", help="print the samples of one fresh start as hex")
    samples.add_argument("--qam256", action="store_true")
    samples.add_argument("--depth", type=int, default=0, choices=range(5))
    samples.add_argument("--channel", type=int, default=0)
    samples.add_argument("--packets", type=int, default=0, help="test packets before the nulls")
    samples.add_argument("--count", type=int, default=VECTOR_SAMPLES)
    samples.add_argument("--taps", type=int, default=10)

    quality = commands.add_parser("quality", help="print the quantized transmit filter's figures for both roll-offs")
    quality.add_argument("--taps", type=int, default=10)

    arguments = parser.parse_args(argv)
    if arguments.command == "vectors":
        write_vectors(arguments.directory, arguments.taps)
    elif arguments.command == "quality":
        print("rolloff  taps  MER (dB)  passband ripple (dB)  stopband from edge (dB)  from edge + 0.1 (dB)")
        for rolloff_012 in (False, True):
            figures = filter_quality(arguments.taps, rolloff_012)
            print(f"{figures['rolloff']:7.2f}  {figures['taps']:4d}  {figures['mer_db']:8.2f}  "
                  f"{figures['passband_ripple_db']:20.3f}  {figures['stopband_db_from_edge']:23.2f}  "
                  f"{figures['stopband_db_from_edge_plus_0p1']:20.2f}")
    else:
        packets = [make_test_packet(arguments.channel, index) for index in range(arguments.packets)]
        segment = (arguments.qam256, arguments.depth, packets)
        sys.stdout.write(hex_lines(channel_samples([segment], arguments.count, arguments.taps)))


if __name__ == "__main__":
    main()
