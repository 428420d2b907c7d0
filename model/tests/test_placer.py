import random

import engine
import placer


def test_keys_sharing_low_bits_all_found():
    connections = [(5, 0x123, 0x100 * (i + 1), i) for i in range(16)]
    connections += [(5 + 16 * (i % 2), 0x123, 0x100 * (i + 1), 16 + i) for i in range(16)]
    connections = list({placer.make_key(*c[:3]): c for c in connections}.values())
    while len(connections) < 32:
        connections.append((5, 0x23 + len(connections) * 0x100, 0x100, len(connections)))
    block = [0] * placer.BLOCK_ENTRIES
    keyed = sorted(placer.make_key(pw, vpi, vci) for pw, vpi, vci, _ in connections)
    block[:len(keyed)] = keyed
    for key in keyed:
        index, reads = placer.bisect(block, key)
        assert block[index] == key
        assert reads <= 6
    assert placer.bisect(block, placer.make_key(5, 0x123, 0x180))[0] is None
    assert placer.bisect(block, placer.make_key(5, 0x123, 0))[0] is None


def test_random_blocks_of_every_size():
    rng = random.Random(7)
    for size in range(0, 33):
        keys = set()
        while len(keys) < size:
            keys.add(placer.make_key(rng.randrange(64), rng.randrange(4096), rng.randrange(1, 65536)))
        block = sorted(keys) + [0] * (32 - size)
        for key in keys:
            assert block[placer.bisect(block, key)[0]] == key
        for _ in range(50):
            probe = placer.make_key(rng.randrange(64), rng.randrange(4096), rng.randrange(1, 65536))
            if probe not in keys:
                assert placer.bisect(block, probe)[0] is None


def placed_engine(port, connections):
    model = engine.Engine()
    for address, data in placer.place_port(port, connections):
        model.write(address, data)
    return model


def lookup_all(model, port, live):
    for pw, vpi, vci, vc in live:
        base = port * 32
        block = model.vc_table[base:base + 32]
        index, _ = placer.bisect(block, placer.make_key(pw, vpi, vci))
        assert index is not None
        assert model.vc_map[base + index] == vc


def test_placed_port_through_registers():
    connections = [(9, 3, 40 + 3 * i, 31 - i) for i in range(32)]
    model = placed_engine(6, connections)
    lookup_all(model, 6, connections)
    assert model.read(0x2000 + (6 * 32) * 8) == 3 << 16 | 40
    assert model.read(0x2004 + (6 * 32) * 8) == 9
    assert model.read(0x2800 + (6 * 32) * 4) == 31


def test_insert_keeps_every_key_findable():
    rng = random.Random(3)
    port = 1
    live = [(2, 1, vci, index) for index, vci in enumerate(rng.sample(range(1, 5000), 20))]
    model = placed_engine(port, live)
    block = model.vc_table[port * 32:port * 32 + 32]
    vc_map = model.vc_map[port * 32:port * 32 + 32]

    for vc in range(20, 32):
        new = (2, 1, rng.randrange(1, 5000), vc)
        if placer.make_key(*new[:3]) in block:
            continue
        for address, data in placer.insert_writes(port, block, vc_map, placer.make_key(*new[:3]), vc):
            model.write(address, data)
            lookup_all(model, port, live)
        live.append(new)
        lookup_all(model, port, live)


def test_delete_keeps_other_keys_findable():
    port = 4
    live = [(1, 0, 10 * (i + 1), i) for i in range(32)]
    model = placed_engine(port, live)
    block = model.vc_table[port * 32:port * 32 + 32]
    vc_map = model.vc_map[port * 32:port * 32 + 32]
    for victim in (live[5], live[0], live[-1]):
        live.remove(victim)
        for address, data in placer.delete_writes(port, block, vc_map, placer.make_key(*victim[:3])):
            model.write(address, data)
            lookup_all(model, port, live)
    assert model.vc_table[port * 32 + 29:port * 32 + 32] == [0, 0, 0]
