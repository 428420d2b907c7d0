BLOCK_ENTRIES = 32
VC_KEY_BASE = 0x2000
VC_MAP_BASE = 0x2800


def make_key(pw, vpi, vci):
    return (pw & 0x3F) << 28 | (vpi & 0xFFF) << 16 | (vci & 0xFFFF)


def split_key(key):
    return key >> 28 & 0x3F, key >> 16 & 0xFFF, key & 0xFFFF


def is_empty(key):
    return key & 0xFFFF == 0


def order(key):
    return (1, 0) if is_empty(key) else (0, key)


def bisect(block, key):
    """Search one port block the way vc_lookup does.

    Returns the entry index or None, and the number of table reads.
    """
    if is_empty(key):
        return None, 0
    low = 0
    reads = 0
    step = len(block) // 2
    while step:
        reads += 1
        if order(block[low + step]) <= order(key):
            low += step
        step //= 2
    reads += 1
    if block[low] == key:
        return low, reads
    return None, reads


def entry_writes(entry, key, vc, map_first=False):
    pw, vpi, vci = split_key(key)
    key_writes = [(VC_KEY_BASE + entry * 8, vpi << 16 | vci), (VC_KEY_BASE + entry * 8 + 4, pw)]
    map_write = [(VC_MAP_BASE + entry * 4, vc)]
    if map_first:
        return map_write + key_writes
    return key_writes + map_write


def place_port(port, connections):
    """Host writes that load a port block from (pw, vpi, vci, vc) tuples.

    The block must have been cleared by init. Entries are written in
    ascending key order and the empty ones above them are left alone.
    """
    assert len(connections) <= BLOCK_ENTRIES
    keyed = sorted((make_key(pw, vpi, vci), vc) for pw, vpi, vci, vc in connections)
    keys = [key for key, _ in keyed]
    assert len(set(keys)) == len(keys), "duplicate connection key"
    assert all(not is_empty(key) for key in keys), "VCI 0 marks an empty entry"
    writes = []
    for index, (key, vc) in enumerate(keyed):
        writes += entry_writes(port * BLOCK_ENTRIES + index, key, vc)
    return writes


def insert_writes(port, block, vc_map, key, vc):
    """Host writes that insert one key into a live block.

    Entries above the new key move up one place from the top down, so the
    block stays sorted after every write and each live key stays findable.
    Each key is written before its map because the search finds the lower
    of two equal keys, which still holds the right map. block and vc_map are
    updated in place.
    """
    assert is_empty(block[-1]), "block full"
    position = 0
    while position < len(block) and order(block[position]) < order(key):
        position += 1
    last = position
    while last < len(block) and not is_empty(block[last]):
        last += 1
    writes = []
    for index in range(last, position, -1):
        block[index] = block[index - 1]
        vc_map[index] = vc_map[index - 1]
        writes += entry_writes(port * BLOCK_ENTRIES + index, block[index], vc_map[index], True)
    block[position] = key
    vc_map[position] = vc
    writes += entry_writes(port * BLOCK_ENTRIES + position, key, vc, True)
    return writes


def delete_writes(port, block, vc_map, key):
    """Host writes that remove one key, moving the entries above it down.

    Each map is written before its key because the key lands on a copy of
    itself one entry up and the search finds the lower copy. Traffic of the
    removed key must have stopped.
    """
    position = block.index(key)
    writes = []
    index = position
    while index + 1 < len(block) and not is_empty(block[index + 1]):
        block[index] = block[index + 1]
        vc_map[index] = vc_map[index + 1]
        writes += entry_writes(port * BLOCK_ENTRIES + index, block[index], vc_map[index])
        index += 1
    block[index] = 0
    vc_map[index] = 0
    writes += entry_writes(port * BLOCK_ENTRIES + index, 0, 0)
    return writes
