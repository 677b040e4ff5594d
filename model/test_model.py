#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-check of the reference model on known cases
# ============================================================================

import os
import random
import sys
import traceback

import ing_model as model
import make_cases


# ---------------------------------------------------------------- test utilities
def descriptor(addr, segs, port, queue, entry, epoch, seq, info):
    return ((info << 36) | (seq << 28) | (epoch << 26) | (entry << 20)
            | (queue << 18) | (port << 16) | (segs << 11) | addr)


def feed(ingress, bifurcation, ports):
    """ports maps a port to (lengths, formatter options)."""
    source_random = random.Random(7)
    sources = {}
    formatters = {}
    for port, (lengths, options) in ports.items():
        requests = [model.build_request(port, source_random, length) for length in lengths]
        sources[port] = model.ListSource(requests)
        formatters[port] = model.PortFormatter(port, sources[port], source_random, **options)
    bus = model.assemble_bus(bifurcation, formatters)
    for slots in bus:
        ingress.receive(slots)
    return sources, bus


def offered(ingress, queue):
    return [record.descriptor for record in ingress.offered[queue]]


def pop_all(ingress):
    handles = []
    for queue in range(model.QUEUES):
        while ingress.peek(queue) is not None:
            handles.append(ingress.pop(queue))
    return handles


# ---------------------------------------------------------------- length rule and credit cost
def test_length_rule():
    cases = [
        # length, used, error, stored, stream
        (0,   0,   False, 1,  2),
        (8,   0,   True,  1,  2),
        (16,  16,  False, 2,  2),
        (24,  16,  True,  2,  2),
        (64,  64,  False, 5,  5),
        (240, 240, False, 16, 16),
        (256, 256, False, 17, 17),
        (264, 256, True,  17, 17),
        (272, 256, True,  17, 17),
        (511, 256, True,  17, 17),
    ]
    for length, used, error, stored, stream in cases:
        assert model.used_length(length) == used, length
        assert model.length_error(length) == error, length
        assert model.stored_segments(length) == stored, length
        assert model.stream_segments(length) == stream, length
        assert model.request_cost(length) == (1, stored), length


# ---------------------------------------------------------------- descriptor and addresses
def test_descriptor_fields():
    value = descriptor(0x7FE, 17, 3, 2, 63, 3, 255, 0xFFFFFFF)
    fields = model.decode_descriptor(value)
    assert fields == {"addr": 0x7FE, "segs": 17, "port": 3, "queue": 2, "entry": 63,
                      "epoch": 3, "seq": 255, "info": 0xFFFFFFF}
    assert model.encode_descriptor(fields) == value
    assert value >> 64 == 0
    try:
        model.encode_descriptor(dict(fields, segs=32))
    except ValueError:
        pass
    else:
        raise AssertionError("a field wider than its slot was accepted")


def test_ring_addresses():
    for port in range(4):
        assert model.ring_address(model.X1, port, 0) == 4 * port
        assert model.ring_address(model.X1, port, 5) == (2 << 4) | (4 * port + 2)
        assert model.ring_address(model.X1, port, 255) == (127 << 4) | (4 * port + 2)
        assert model.ring_address(model.X1, port, 256) == 4 * port
    assert model.ring_address(model.X2, 1, 5) == (1 << 4) | 10
    assert model.ring_address(model.X4, 0, 9) == (1 << 4) | 2
    assert model.ring_address(model.X4, 0, 1023) == (127 << 4) | 14
    for bifurcation in (model.X4, model.X2, model.X1):
        assert model.ring_size(bifurcation) * 16 * model.port_count(bifurcation) == 16384
        for port in range(model.port_count(bifurcation)):
            seen = set()
            for position in range(model.ring_size(bifurcation)):
                address = model.ring_address(bifurcation, port, position)
                assert address & 1 == 0
                assert model.address_position(bifurcation, port, address) == position
                seen.add(address)
            assert len(seen) == model.ring_size(bifurcation)


def test_slot_and_queue_maps():
    assert [model.slot_port(model.X4, slot) for slot in range(4)] == [0, 0, 0, 0]
    assert [model.slot_port(model.X2, slot) for slot in range(4)] == [0, 0, 1, 1]
    assert [model.slot_port(model.X1, slot) for slot in range(4)] == [0, 1, 2, 3]
    assert model.port_queues(model.X4, 0) == [0, 1, 2, 3]
    assert model.port_queues(model.X2, 1) == [2, 3]
    assert model.port_queues(model.X1, 2) == [2]
    assert (model.header_pool(model.X1), model.data_pool(model.X1)) == (64, 256)
    assert (model.header_pool(model.X2), model.data_pool(model.X2)) == (128, 512)
    assert (model.header_pool(model.X4), model.data_pool(model.X4)) == (256, 1024)


def test_bus_encoding():
    generator = random.Random(3)
    slots = [model.Slot(generator.randrange(2), generator.randrange(4), generator.randrange(4),
                        generator.getrandbits(256)) for _ in range(4)]
    value = model.encode_cycle(slots)
    assert value >> 1044 == 0
    back = model.decode_cycle(value)
    for original, decoded in zip(slots, back):
        assert (original.valid, original.tag, original.mark, original.data) == \
               (decoded.valid, decoded.tag, decoded.mark, decoded.data)
    header_bus, data_bus = model.encode_credits([256, 0, 1, 511], [1024, 0, 2, 2047])
    assert header_bus == 256 | (1 << 18) | (511 << 27)
    assert data_bus == 1024 | (2 << 22) | (2047 << 33)


# ---------------------------------------------------------------- x1: two request ends close together
def test_x1_close_ends():
    ingress = model.Ingress(model.X1)
    sources, _ = feed(ingress, model.X1, {0: ([64, 0, 16, 32], {})})
    headers = [request.header & 0xFFFFFFF for request in sources[0].sent]
    expected = [
        descriptor(0x000, 5, 0, 0, 0, 0, 0, headers[0]),
        descriptor(0x022, 1, 0, 0, 1, 0, 1, headers[1]),
        descriptor(0x030, 2, 0, 0, 2, 0, 2, headers[2]),
        descriptor(0x040, 3, 0, 0, 3, 0, 3, headers[3]),
    ]
    assert offered(ingress, 0) == expected

    # The flit header takes cycle 0 and TL slot k arrives in cycle k + 1. The
    # 80-byte request ends in slot 2 of the stream, the header-only request at
    # its padding in slot 3.
    assert ingress.ends == [(3, 0, 0), (4, 0, 0), (5, 0, 0), (6, 0, 1)]

    handles = pop_all(ingress)
    for handle, request in zip(handles, sources[0].sent):
        assert ingress.grant(handle) == request.stored()
    assert ingress.requests == [4, 0, 0, 0]


def test_x4_four_ends_in_one_cycle():
    ingress = model.Ingress(model.X4)
    feed(ingress, model.X4, {0: ([0, 0, 16, 16, 16, 16, 16, 64, 0, 16, 32], {})})
    ends_per_cycle = {}
    for cycle, slot, _ in ingress.ends:
        ends_per_cycle.setdefault(cycle, set()).add(slot)
    assert ends_per_cycle[1] == {0, 1, 2, 3}
    assert [len(offered(ingress, queue)) for queue in range(4)] == [3, 3, 3, 2]
    entries = [model.decode_descriptor(value)["entry"] for value in offered(ingress, 1)]
    assert entries == [0, 1, 2]

    # stored positions 0, 1, 2, 4, 6, 8, 10, 12, 17, 18 and 20, eight to a row
    addresses = [model.decode_descriptor(value)["addr"] for queue in range(4)
                 for value in offered(ingress, queue)]
    assert sorted(addresses) == [0x000, 0x002, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018,
                                 0x022, 0x024, 0x028]


# ---------------------------------------------------------------- intake: framing, tags, enable
def test_framing_and_tags():
    generator = random.Random(5)
    ingress = model.Ingress(model.X1)
    early = model.Slot(1, 0, model.MARK_TL, model.make_header(64))
    late_flit = model.Slot(0, 1, model.MARK_FLIT, 0)
    sources, _ = feed(ingress, model.X1, {
        0: ([16, 32, 32], {"preamble": [early, model.Slot(1, 0, model.MARK_CRC, 0)],
                           "tags": {1: 3}}),
        1: ([0, 48], {"preamble": [late_flit, model.Slot(1, 1, model.MARK_TL, model.make_header(64))],
                      "extras": {1: [model.Slot(1, 2, model.MARK_IDLE, 0),
                                     model.Slot(0, 1, model.MARK_TL, generator.getrandbits(256))]}}),
    })
    assert ingress.tag_errors == [1, 1, 0, 0]
    assert ingress.requests == [3, 2, 0, 0]
    assert ingress.length_errors == 0
    infos = [model.decode_descriptor(value)["info"] for value in offered(ingress, 0)]
    assert infos == [request.header & 0xFFFFFFF for request in sources[0].sent]

    # nothing is taken while the intake is disabled
    ingress.write_ctrl(0x4)
    ingress.receive([model.Slot(1, 0, model.MARK_FLIT, 0)] * 4)
    ingress.receive([model.Slot(1, 0, model.MARK_TL, model.make_header(0))] * 4)
    assert ingress.requests == [3, 2, 0, 0]
    assert ingress.tag_errors == [1, 3, 2, 2]


def test_bad_lengths():
    ingress = model.Ingress(model.X2)
    sources, _ = feed(ingress, model.X2, {1: ([272, 8, 511, 24, 256, 32], {})})
    assert ingress.length_errors == 4
    fields = [model.decode_descriptor(value) for value in offered(ingress, 2) + offered(ingress, 3)]
    assert sorted(field["segs"] for field in fields) == [1, 2, 3, 17, 17, 17]
    assert sorted(field["info"] & 0x1FF for field in fields) == [8, 24, 32, 256, 272, 511]


# ---------------------------------------------------------------- credits
def test_header_credit_needed():
    # x1: sixteen 256-byte requests store 272 segments in a 256-segment pool.
    # Charging only the payload lets the sixteenth request overwrite the first.
    generator = random.Random(11)
    for header_rule in (True, False):
        ingress = model.Ingress(model.X1)
        headers, data = ingress.take_credits()
        source = model.CreditSource(0, generator, [256], 16, header_rule=header_rule)
        source.add_credits(headers[0], data[0])
        formatter = model.PortFormatter(0, source, generator)
        overflow = False
        try:
            for slots in model.assemble_bus(model.X1, {0: formatter}, cycles=200):
                ingress.receive(slots)
        except model.PoolOverflow:
            overflow = True
        # The partner keeps credits for a 32-byte request whenever it stops
        # inside a slot, so it sends fourteen requests and holds 18 credits.
        if header_rule:
            assert not overflow
            assert ingress.requests[0] == 14
            assert source.data_credits == 18
        else:
            assert overflow


def run_traffic(bifurcation, seed, count, lengths, hold=40):
    generator = random.Random(seed)
    ingress = model.Ingress(bifurcation)
    ports = model.port_count(bifurcation)
    sources = {}
    formatters = {}
    for port in range(ports):
        sources[port] = model.CreditSource(port, generator, lengths, count)
        formatters[port] = model.PortFormatter(port, sources[port], generator)
    headers, data = ingress.take_credits()
    for port in range(ports):
        sources[port].add_credits(headers[port], data[port])

    waiting = []
    delivered = {port: set() for port in range(ports)}
    cycle = 0
    while True:
        slots = model.assemble_bus(bifurcation, formatters, cycles=1)[0]
        ingress.receive(slots)

        # scheduler: pop, then grant after a random delay in any order
        for queue in range(4):
            if ingress.peek(queue) is not None and generator.random() < 0.6:
                handle = ingress.pop(queue)
                fields = model.decode_descriptor(handle)
                received = ingress.requests[fields["port"]]
                index = received - 1 - ((received - 1 - fields["seq"]) % 256)
                waiting.append((cycle + generator.randrange(hold), handle, index))
        generator.shuffle(waiting)
        granted = 0
        for item in list(waiting):
            ready, handle, index = item
            if ready > cycle or granted == 4:
                continue
            waiting.remove(item)
            granted += 1
            fields = model.decode_descriptor(handle)
            request = sources[fields["port"]].sent[index]
            assert ingress.grant(handle) == request.stored()
            assert fields["info"] == request.header & 0xFFFFFFF
            assert fields["segs"] == len(request.stored())
            assert index not in delivered[fields["port"]]
            delivered[fields["port"]].add(index)

        # credit return, one message at most every 8 cycles
        if cycle % 8 == 7:
            headers, data = ingress.take_credits()
            for port in range(ports):
                sources[port].add_credits(headers[port], data[port])

        cycle += 1
        finished = all(formatter.finished for formatter in formatters.values())
        if finished and not waiting and ingress.empty():
            break
        assert cycle < 200000

    slots_seen = [(cycle, slot) for cycle, slot, _ in ingress.ends]
    assert len(slots_seen) == len(set(slots_seen))
    for port in range(ports):
        assert delivered[port] == set(range(len(sources[port].sent)))
        assert sources[port].header_credits == model.header_pool(bifurcation)
        assert sources[port].data_credits == model.data_pool(bifurcation)
    return ingress, sources


def test_traffic_wraps_the_pool():
    lengths = [0, 16, 32, 48, 64, 64, 80, 80, 128, 256]
    for bifurcation, count in ((model.X1, 400), (model.X2, 600), (model.X4, 1000)):
        for seed in range(3):
            ingress, sources = run_traffic(bifurcation, 10 * bifurcation + seed, count, lengths,
                                           hold=40 + 60 * seed)
            stored = sum(model.stored_segments(request.length)
                         for source in sources.values() for request in source.sent)
            assert stored > 4 * model.ring_size(bifurcation) * model.port_count(bifurcation)


# ---------------------------------------------------------------- resets and configuration
def test_half_reset():
    ingress = model.Ingress(model.X1)
    ingress.take_credits()
    sources, _ = feed(ingress, model.X1, {0: ([64, 0, 16, 32], {}), 2: ([48, 80], {})})
    popped = ingress.pop(0)
    ingress.reset_half()
    assert ingress.epoch == 1
    headers, data = ingress.take_credits()
    assert headers == [4, 0, 2, 0]
    assert data == [11, 0, 10, 0]
    assert ingress.peek(0) is None and ingress.empty()

    # the popped descriptor is now a stale grant, and new requests carry epoch 1
    assert ingress.grant(popped) is None
    assert ingress.stale_grants == 1
    feed(ingress, model.X1, {0: ([16, 32, 32], {})})
    assert ingress.requests[0] == 7
    assert [model.decode_descriptor(value)["epoch"] for value in offered(ingress, 0)] == [1, 1, 1]
    assert [model.decode_descriptor(value)["seq"] for value in offered(ingress, 0)] == [4, 5, 6]
    # a grant from before a reset of clk_core alone names a reused entry
    handle = ingress.pop(0)
    ingress.reset_core(with_half=False)
    assert ingress.epoch == 2 and ingress.ctrl() == 0x1
    feed(ingress, model.X4, {0: ([16, 32, 32], {})})
    assert ingress.peek(0) is not None
    assert ingress.grant(handle) is None
    assert ingress.stale_grants == 1
    ingress.reset_core(with_half=True)
    assert ingress.epoch == 0
    assert ingress.take_credits() == ([256, 0, 0, 0], [1024, 0, 0, 0])


def test_half_reset_keeps_new_requests():
    ingress = model.Ingress(model.X4)
    feed(ingress, model.X4, {0: ([64, 64], {})})
    ingress.reset_half()
    feed(ingress, model.X4, {0: ([16, 32, 32], {})})
    epochs = [model.decode_descriptor(value)["epoch"] for queue in range(4)
              for value in offered(ingress, queue)]
    assert epochs == [1, 1, 1]
    sequences = sorted(model.decode_descriptor(handle)["seq"] for handle in pop_all(ingress))
    assert sequences == [2, 3, 4]


def test_bifurcation_change():
    ingress = model.Ingress(model.X4)
    ingress.write_ctrl(0x5)
    assert ingress.ctrl() == 0x1
    ingress.write_ctrl(0x4)
    assert ingress.ctrl() == 0x0
    ingress.write_ctrl(0x5)
    assert ingress.ctrl() == 0x1, "credits still waiting, so the setting stays"
    ingress.write_ctrl(0x4)
    ingress.take_credits()
    ingress.write_ctrl(0x5, strobe=0x2)
    assert ingress.ctrl() == 0x0
    ingress.write_ctrl(0x5)
    assert ingress.ctrl() == 0x5
    assert ingress.take_credits() == ([64] * 4, [256] * 4)
    ingress.write_ctrl(0x4)
    ingress.write_ctrl(0x7)
    assert ingress.ctrl() == 0x5, "bifurcation 3 is not a setting"


# ---------------------------------------------------------------- subport packing
def test_beat_packing():
    first = ["a%d" % index for index in range(5)]
    second = ["b%d" % index for index in range(5)]
    beats = model.pack_beats([first, second])
    assert len(beats) == 3
    assert beats[1] == (["a4", "b0", "b1", "b2"], 0b0010, 0b1111)
    assert beats[2] == (["b3", "b4"], 0b0000, 0b0011)


# ---------------------------------------------------------------- directed cases
def test_directed_cases():
    case = make_cases.scenario_x1()
    offsets, _ = case.header_offsets(0)
    starts = {2 * index for index in case.formatters[0].flit_starts}
    headers = {offset for offset, _ in offsets}
    assert 72 in starts and 72 in headers, "header right after a flit header"
    assert 108 in starts and 109 in headers, "header in the second half of a flit's first slot"
    assert offsets[0][0] == 0 and offsets[1][0] == 5 and offsets[2][0] == 7
    lengths = {request.length for source in case.sources.values() for request in source.sent}
    assert {0, 16, 240, 256, 272}.issubset(lengths)
    offsets, _ = case.header_offsets(2)
    padded = [offset for offset, request in offsets if model.used_length(request.length) == 0]
    assert 35 in padded and 36 in starts, "padding after a flit boundary"
    registers = case.ingress.registers()
    assert registers[0x034] == 5
    assert [registers[0x020 + 4 * slot] for slot in range(4)] == [1, 2, 0, 1]
    assert len(case.bus) < 300

    folder = make_cases.OUTPUT
    for name, lines in make_cases.all_files().items():
        path = os.path.join(folder, name)
        if os.path.exists(path):
            assert open(path).read() == "\n".join(lines) + "\n", name + " is out of date"


# ---------------------------------------------------------------- runner
def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("ok      " + test.__name__)
        except Exception:
            failed += 1
            print("FAILED  " + test.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
