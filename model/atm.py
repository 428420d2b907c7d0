CELL_BYTES = 52
PAYLOAD_BYTES = 48
LINE_BYTES = 54
IDLE_HEADER = bytes([0x00, 0x00, 0x00, 0x01])
IDLE_PAYLOAD = 0x6A
HEC_COSET = 0x55


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def hec(header):
    return crc8(header) ^ HEC_COSET


def pack_header(vpi, vci, pti=0, clp=0):
    word = (vpi & 0xFFF) << 20 | (vci & 0xFFFF) << 4 | (pti & 7) << 1 | (clp & 1)
    return word.to_bytes(4, "big")


def unpack_header(header):
    word = int.from_bytes(header[:4], "big")
    return word >> 20 & 0xFFF, word >> 4 & 0xFFFF, word >> 1 & 7, word & 1


def make_cell(vpi, vci, payload, pti=0, clp=0):
    assert len(payload) == PAYLOAD_BYTES
    return pack_header(vpi, vci, pti, clp) + bytes(payload)


def rewrite(cell, vpi_out, vci_out, clp_rule):
    _, _, pti, clp = unpack_header(cell)
    if clp_rule == 1:
        clp = 1
    elif clp_rule == 2:
        clp = 0
    return pack_header(vpi_out, vci_out, pti, clp) + cell[4:]


def line_cell(cell):
    header = cell[:4]
    return header + bytes([hec(header), 0x00]) + cell[4:]


def idle_cell():
    return IDLE_HEADER + bytes([hec(IDLE_HEADER), 0x00]) + bytes([IDLE_PAYLOAD]) * PAYLOAD_BYTES


def line_words(octets):
    return [octets[i] << 8 | octets[i + 1] for i in range(0, LINE_BYTES, 2)]


def odd_parity(word):
    return 1 - bin(word).count("1") % 2
