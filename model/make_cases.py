#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the directed receive cases and expectations
# ============================================================================

import argparse
import os
import random
import sys

import ing_model as model

COMMAND = "python3 model/make_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "tests", "cases")


# ---------------------------------------------------------------- slot constructors
def idle(port, tag=None):
    return model.Slot(1, port if tag is None else tag, model.MARK_IDLE, 0)


def invalid(random_source, mark=model.MARK_TL):
    return model.Slot(0, 0, mark, random_source.getrandbits(256))


def junk(random_source, port, mark):
    # Junk TL data carries a plausible header so that a port that frames too
    # early would store a request of 64 bytes.
    data = random_source.getrandbits(256) & ~0x1FF | 64
    return model.Slot(1, port, mark, data)


# ---------------------------------------------------------------- scenarios
class Scenario:
    def __init__(self, name, bifurcation, seed):
        self.name = name
        self.bifurcation = bifurcation
        self.random = random.Random(seed)
        self.formatters = {}
        self.sources = {}

    def port(self, port, lengths, preamble=(), extras=None, tags=None):
        requests = [model.build_request(port, self.random, length) for length in lengths]
        source = model.ListSource(requests)
        self.sources[port] = source
        self.formatters[port] = model.PortFormatter(port, source, self.random, preamble, extras, tags)

    def run(self):
        self.bus = model.assemble_bus(self.bifurcation, self.formatters)
        self.ingress = model.Ingress(self.bifurcation)
        self.ingress.take_credits()
        for slots in self.bus:
            self.ingress.receive(slots)
        for port, source in self.sources.items():
            if not source.done():
                raise ValueError("%s: port %d still has requests" % (self.name, port))
        return self

    def descriptors(self):
        lines = []
        for queue in range(model.QUEUES):
            for record in self.ingress.offered[queue]:
                lines.append((queue, record.descriptor))
        return lines

    def header_offsets(self, port):
        offsets = []
        position = 0
        for request in self.sources[port].sent:
            offsets.append((position, request))
            position += len(request.stream())
        return offsets, position


def scenario_x1():
    case = Scenario("x1", model.X1, 1)
    r = case.random

    # Port 0: an 80-byte request in segments 0 to 4, a header-only request in
    # segment 5 with its padding in segment 6, then headers placed right
    # after a flit header (segment 72) and in the second half of the first
    # slot of a flit (segment 109).
    case.port(0,
              [64, 0, 16, 240, 256, 0, 32, 128, 240, 256, 160, 128, 48, 0, 16, 32],
              preamble=[junk(r, 0, model.MARK_TL), idle(0), junk(r, 0, model.MARK_CRC)],
              extras={5: [idle(0)], 12: [invalid(r)], 30: [idle(0), idle(0)]},
              tags={3: 2})

    # Port 1: lengths above 256 and lengths that are not a multiple of 16
    case.port(1,
              [272, 8, 0, 264, 16, 511, 24, 240, 80, 0, 0, 64],
              extras={8: [idle(1, tag=3)]},
              tags={10: 0})

    # Port 2: header-only requests at odd segments, one with its padding
    # after a flit boundary
    case.port(2,
              [16, 64, 0, 48, 0, 64, 0, 16, 32, 48, 48, 0, 0, 80, 96, 112, 0, 256, 16, 32],
              preamble=[invalid(r), invalid(r, model.MARK_FLIT)])

    # Port 3: long requests across flits, with idle and invalid slots inside
    case.port(3,
              [256, 256, 0, 16, 240, 64, 64, 0, 32, 32],
              preamble=[invalid(r), invalid(r), invalid(r), junk(r, 3, model.MARK_CRC)],
              extras={2: [idle(3)], 3: [idle(3), idle(3)], 6: [invalid(r), invalid(r, model.MARK_FLIT)],
                      20: [idle(3)]},
              tags={7: 1})
    return case.run()


def scenario_x2():
    case = Scenario("x2", model.X2, 2)
    r = case.random
    dense = [16] * 12 + [0] * 6
    case.port(0,
              [64, 0, 16] + dense + [240, 256, 272, 8, 64, 64, 64, 80, 80, 80, 0, 48, 32, 32],
              preamble=[junk(r, 0, model.MARK_TL), junk(r, 0, model.MARK_TL)],
              extras={9: [idle(0)], 22: [invalid(r)]},
              tags={4: 1})
    case.port(1,
              [0, 64, 0, 256, 256, 16, 0, 32, 128, 200, 80, 80, 80, 80, 0, 16, 32, 32],
              preamble=[idle(1), invalid(r)],
              extras={17: [idle(1, tag=0)]},
              tags={18: 3})
    return case.run()


def scenario_x4():
    case = Scenario("x4", model.X4, 4)
    r = case.random
    dense = [16] * 24 + [0] * 12 + [16, 0] * 8
    mixed = [64, 80, 64, 80, 48, 96, 64, 80, 0, 32, 112, 64, 80, 80, 64]
    case.port(0,
              [64, 0, 16] + dense + [240, 256, 272, 8, 0, 511] + mixed + [256, 0, 240, 16, 32, 32],
              preamble=[junk(r, 0, model.MARK_TL), idle(0), junk(r, 0, model.MARK_TL), invalid(r),
                        junk(r, 0, model.MARK_CRC)],
              extras={7: [idle(0)], 40: [invalid(r), idle(0, tag=2)], 75: [idle(0)]},
              tags={2: 1, 61: 3})
    return case.run()


# ---------------------------------------------------------------- files
def hex_line(value, digits):
    return "%0*X" % (digits, value)


def case_files(case, prefix):
    setting = {model.X4: "x4", model.X2: "x2", model.X1: "x1"}[case.bifurcation]
    banner = "// generated by %s from model/ing_model.py, do not edit" % COMMAND
    files = {}

    ctrl = 0x1 | (case.bifurcation << 1)
    files[prefix + "cfg.hex"] = [
        banner,
        "// CTRL value (%s, enabled), written while CTRL.enable is 0 and STATUS.empty is 1" % setting,
        hex_line(ctrl, 8),
        "F" * 8,
    ]

    lines = [
        banner,
        "// one clk_core cycle a line: {rx_valid[3:0], rx_tag[7:0], rx_mark[7:0], rx_data[1023:0]}",
    ]
    lines += [hex_line(model.encode_cycle(slots), 261) for slots in case.bus]
    lines.append("F" * 261)
    files[prefix + "rx.hex"] = lines

    lines = [
        banner,
        "// one descriptor a line: {queue[1:0], descriptor[63:0]}, each queue in its offer order",
    ]
    lines += [hex_line((queue << 64) | descriptor, 17) for queue, descriptor in case.descriptors()]
    lines.append("F" * 17)
    files[prefix + "desc.hex"] = lines

    registers = case.ingress.registers()
    lines = [
        banner,
        "// register values after the last cycle: {address[11:0], value[31:0]}",
    ]
    for address in [0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034]:
        lines.append(hex_line((address << 32) | registers[address], 11))
    lines.append("F" * 11)
    files[prefix + "regs.hex"] = lines
    return files


def all_files():
    files = {}
    files.update(case_files(scenario_x1(), "directed_"))
    files.update(case_files(scenario_x2(), "directed_x2_"))
    files.update(case_files(scenario_x4(), "directed_x4_"))
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the directed receive cases.")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    arguments = parser.parse_args()

    stale = []
    for name, lines in sorted(all_files().items()):
        path = os.path.join(arguments.out, name)
        text = "\n".join(lines) + "\n"
        if arguments.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
            continue
        with open(path, "w") as handle:
            handle.write(text)
        print("%-26s %5d lines" % (name, len(lines) - 3))

    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
