from typing import NamedTuple

import numpy as np

POLYNOMIAL = 0x11D
BEATS = 64
BEAT_BYTES = 64
MAX_BLOCKS = 32
MAX_ROWS = 10
ROW_BASE = 32

KIND_SOURCE = 0
KIND_REPAIR = 1

DESCRIPTOR_FIELDS = {
    "kind": (0, 2),
    "path": (2, 4),
    "window": (6, 16),
    "index": (22, 5),
    "repair_count": (27, 4),
    "first": (31, 1),
    "last": (32, 1),
    "end_of_message": (33, 1),
    "blocks_minus_one": (34, 5),
    "tag": (40, 24),
}


class NotDecodable(Exception):
    pass


class Packet(NamedTuple):
    # tx_desc of the first beat, data indexed [beat][byte]
    descriptor: int
    data: np.ndarray


def build_tables():
    exponent = np.zeros(510, dtype=np.uint8)
    logarithm = np.zeros(256, dtype=np.int32)
    value = 1
    for power in range(255):
        exponent[power] = value
        logarithm[value] = power
        value <<= 1
        if value & 0x100:
            value ^= POLYNOMIAL
    exponent[255:] = exponent[:255]

    logs = logarithm[1:]
    product = np.zeros((256, 256), dtype=np.uint8)
    product[1:, 1:] = exponent[logs[:, None] + logs[None, :]]

    inverse = np.zeros(256, dtype=np.uint8)
    inverse[1:] = exponent[(255 - logs) % 255]
    return exponent, logarithm, product, inverse


EXPONENT, LOGARITHM, PRODUCT, INVERSE = build_tables()


def multiply(a, b):
    return int(PRODUCT[a, b])


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return int(INVERSE[a])


def coefficient(row, block):
    return inverse((ROW_BASE + row) ^ block)


COEFFICIENT = np.array(
    [[coefficient(row, block) for block in range(MAX_BLOCKS)] for row in range(MAX_ROWS)],
    dtype=np.uint8,
)


def pack_descriptor(**fields):
    word = 0
    for name, value in fields.items():
        low, width = DESCRIPTOR_FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"descriptor field {name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def unpack_descriptor(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in DESCRIPTOR_FIELDS.items()}


def check_window_size(blocks, rows):
    if not 1 <= blocks <= MAX_BLOCKS:
        raise ValueError(f"a window holds 1 to {MAX_BLOCKS} blocks, not {blocks}")
    if not 0 <= rows <= MAX_ROWS:
        raise ValueError(f"a window has 0 to {MAX_ROWS} repair rows, not {rows}")


def repair_packets(blocks, rows):
    blocks = np.asarray(blocks, dtype=np.uint8)
    check_window_size(len(blocks), rows)
    repairs = np.zeros((rows, BEATS, BEAT_BYTES), dtype=np.uint8)
    for row in range(rows):
        for block in range(len(blocks)):
            repairs[row] ^= PRODUCT[COEFFICIENT[row, block]][blocks[block]]
    return repairs


def window_packets(blocks, rows, window=0, last_path=15, end_of_message=True, tags=None):
    blocks = np.asarray(blocks, dtype=np.uint8)
    count = len(blocks)
    check_window_size(count, rows)
    if count < MAX_BLOCKS and not end_of_message:
        raise ValueError("a window of fewer than 32 blocks closes only at an end of message")
    if tags is None:
        tags = [0] * count

    # every path active, round robin from the last path used
    packets = []
    for block in range(count):
        path = (last_path + 1 + len(packets)) % 16
        descriptor = pack_descriptor(
            kind=KIND_SOURCE,
            path=path,
            window=window,
            index=block,
            repair_count=rows,
            first=1,
            end_of_message=int(end_of_message and block == count - 1),
            tag=tags[block],
        )
        packets.append(Packet(descriptor, blocks[block]))

    for row, data in enumerate(repair_packets(blocks, rows)):
        path = (last_path + 1 + len(packets)) % 16
        descriptor = pack_descriptor(
            kind=KIND_REPAIR,
            path=path,
            window=window,
            index=row,
            repair_count=rows,
            first=1,
            blocks_minus_one=count - 1,
        )
        packets.append(Packet(descriptor, data))
    return packets


def block_count(fields):
    counts = {field["blocks_minus_one"] + 1 for field in fields if field["kind"] == KIND_REPAIR}
    if len(counts) > 1:
        raise ValueError(f"repair packets disagree on the block count: {sorted(counts)}")
    if counts:
        return counts.pop()

    # without a repair packet only the window's last block tells the count
    for field in fields:
        if field["kind"] != KIND_SOURCE:
            continue
        if field["end_of_message"] or field["index"] == MAX_BLOCKS - 1:
            return field["index"] + 1
    return None


def check_consistent(fields, count):
    if len({field["window"] for field in fields}) > 1:
        raise ValueError("packets of more than one window")
    if len({field["repair_count"] for field in fields}) > 1:
        raise ValueError("packets disagree on the repair count")

    for field in fields:
        kind = field["kind"]
        index = field["index"]
        if kind == KIND_SOURCE:
            if index >= count:
                raise ValueError(f"source block {index} in a window of {count} blocks")
            is_last = index == count - 1
            if field["end_of_message"] and not is_last:
                raise ValueError(f"end of message on block {index} of {count}")
            if is_last and count < MAX_BLOCKS and not field["end_of_message"]:
                raise ValueError(f"last block {index} of a short window without end of message")
        elif kind == KIND_REPAIR:
            if index >= field["repair_count"]:
                raise ValueError(f"repair row {index} in a window of {field['repair_count']} rows")
        else:
            raise ValueError(f"packet of kind {kind}")


def decode_window(packets):
    if not packets:
        raise NotDecodable("no packet received")
    fields = [unpack_descriptor(packet.descriptor) for packet in packets]
    count = block_count(fields)
    if count is None:
        raise NotDecodable("block count unknown: the last source block and every repair packet are lost")
    check_consistent(fields, count)

    # one coefficient row per packet
    matrix = np.zeros((len(packets), count), dtype=np.uint8)
    payload = np.zeros((len(packets), BEATS * BEAT_BYTES), dtype=np.uint8)
    for position, (field, packet) in enumerate(zip(fields, packets)):
        if field["kind"] == KIND_SOURCE:
            matrix[position, field["index"]] = 1
        else:
            matrix[position] = COEFFICIENT[field["index"], :count]
        payload[position] = np.asarray(packet.data, dtype=np.uint8).reshape(-1)

    # gauss-jordan elimination
    for column in range(count):
        nonzero = np.flatnonzero(matrix[column:, column])
        if len(nonzero) == 0:
            raise NotDecodable(f"rank below {count}: block {column} cannot be rebuilt")
        pivot = column + int(nonzero[0])
        if pivot != column:
            matrix[[column, pivot]] = matrix[[pivot, column]]
            payload[[column, pivot]] = payload[[pivot, column]]

        scale = INVERSE[matrix[column, column]]
        if scale != 1:
            matrix[column] = PRODUCT[scale][matrix[column]]
            payload[column] = PRODUCT[scale][payload[column]]

        for position in np.flatnonzero(matrix[:, column]):
            if position == column:
                continue
            factor = matrix[position, column]
            matrix[position] ^= PRODUCT[factor][matrix[column]]
            payload[position] ^= PRODUCT[factor][payload[column]]

    return payload[:count].reshape(count, BEATS, BEAT_BYTES)
