import sys

FRAME_BITS = 40
SKID_DEPTH = 2
LOCK_RUN = 8
TIME_WRAP = 1 << 14
RECORD_TIME_WRAP = 1 << 19
INVALID_COUNT = 1023

# FRAME FIELDS
# (name, first bit, width), first bit counted from the start bit
FRAME_FIELDS = (
    ("sub", 1, 2),
    ("row", 3, 7),
    ("time_gray", 10, 14),
    ("fine", 24, 4),
    ("code", 28, 10),
)


def parity(value):
    return bin(value).count("1") & 1


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def encode_frame(sub, row, time_gray, fine, code):
    values = {"sub": sub, "row": row, "time_gray": time_gray, "fine": fine, "code": code}
    bits = [1] + [0] * (FRAME_BITS - 1)
    for name, first, width in FRAME_FIELDS:
        for k in range(width):
            bits[first + k] = (values[name] >> (width - 1 - k)) & 1
    bits[38] = sum(bits[1:38]) & 1
    bits[39] = 0
    return bits


def frame_fields(bits):
    fields = {}
    for name, first, width in FRAME_FIELDS:
        value = 0
        for bit in bits[first:first + width]:
            value = (value << 1) | bit
        fields[name] = value
    return fields


def frame_good(bits):
    return bits[39] == 0 and sum(bits[1:39]) % 2 == 0


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def value_bits(value, width=FRAME_BITS):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


# RECEIVER
class Receiver:
    """Lock rule of one drain line, one call of step() per cycle."""

    def __init__(self):
        self.run = False
        self.locked = False
        self.frame = None
        self.good_run = 0
        self.previous_bad = False
        self.zero_run = 0
        self.skip = False
        self.errors = 0
        self.unlocked = 0

    def _clear(self):
        self.locked = False
        self.frame = None
        self.good_run = 0
        self.previous_bad = False
        self.zero_run = 0
        self.skip = False

    def step(self, bit, run=True):
        """Returns the bits of a frame to forward, else None."""
        if not run:
            # The zero count goes on while acquisition is stopped.
            zero_run = 0 if bit else min(self.zero_run + 1, FRAME_BITS)
            self.run = False
            self._clear()
            self.zero_run = zero_run
            return None
        if not self.run:
            self.run = True
            if self.zero_run >= FRAME_BITS:
                self._lock()

        if self.frame is not None:
            self.frame.append(bit)
            if len(self.frame) < FRAME_BITS:
                return None
            frame = self.frame
            self.frame = None
            return self._complete(frame)

        if self.skip:
            self.skip = False
            return None
        if bit:
            self.frame = [1]
            self.zero_run = 0
            return None
        if not self.locked:
            self.zero_run += 1
            if self.zero_run == FRAME_BITS:
                self._lock()
        return None

    def _lock(self):
        self.locked = True
        self.previous_bad = False
        self.good_run = 0
        self.zero_run = 0

    def _complete(self, frame):
        good = frame_good(frame)
        if self.locked:
            if good:
                self.previous_bad = False
                return frame
            self.errors += 1
            if self.previous_bad:
                self._clear()
                self.skip = True
            else:
                self.previous_bad = True
            return None

        # Every complete frame of an unlocked receiver is dropped and counted.
        self.unlocked += 1
        self.zero_run = 0
        if good:
            self.good_run += 1
            if self.good_run == LOCK_RUN:
                self._lock()
        else:
            self.good_run = 0
            self.skip = True
        return None


# TIME EXTENSION
def extend_time(time_gray, count):
    low = binary(time_gray)
    value = count - ((count - low) % TIME_WRAP)
    return value % RECORD_TIME_WRAP


# DECODE TABLE
def table_entry(data):
    entry = data & 0x7FF
    return entry | (parity(entry) << 11)


def table_word(write_data):
    return table_entry(write_data) | (table_entry(write_data >> 16) << 16)


def decode_entry(entry):
    """Returns (count, status) with status ok, invalid or parity."""
    if parity(entry & 0xFFF):
        return INVALID_COUNT, "parity"
    if entry & 0x400:
        return INVALID_COUNT, "invalid"
    return entry & 0x3FF, "ok"


def table_lookup(words, code):
    word = words[code >> 1]
    entry = (word >> 16) & 0xFFFF if code & 1 else word & 0xFFFF
    return decode_entry(entry)


# RECORDS
def pack_record(column, row, time, fine, count):
    record = (column << 40) | (row << 33) | (time << 14) | (fine << 10) | count
    return record | (parity(record) << 47)


def record_fields(record):
    return {
        "parity_ok": parity(record) == 0,
        "column": (record >> 40) & 0x7F,
        "row": (record >> 33) & 0x7F,
        "time": (record >> 14) & 0x7FFFF,
        "fine": (record >> 10) & 0xF,
        "count": record & 0x3FF,
    }


def frame_record(line, bits, count_at_extension, table_words):
    fields = frame_fields(bits)
    count, status = table_lookup(table_words, fields["code"])
    record = pack_record(
        line * 4 + fields["sub"],
        fields["row"],
        extend_time(fields["time_gray"], count_at_extension),
        fields["fine"],
        count,
    )
    return record, status


# LINK PACKETS
def hit_header(fifo, count):
    return 0x80 | (fifo << 3) | count


def check_byte(data):
    value = 0
    for byte in data:
        value ^= byte
    return value


def time_packet(epoch):
    data = [0xC0, (epoch >> 16) & 0x3, (epoch >> 8) & 0xFF, epoch & 0xFF]
    return data + [check_byte(data)]


def hit_packet(fifo, records):
    data = [hit_header(fifo, len(records))]
    for record in records:
        data += [(record >> shift) & 0xFF for shift in range(40, -8, -8)]
    return data + [check_byte(data)]


def parse_link(data):
    """Splits a link's byte stream into ('hit', fifo, records) and ('time', epoch)."""
    packets = []
    position = 0
    while position < len(data):
        header = data[position]
        if header == 0x00:
            position += 1
            continue
        if header == 0xC0:
            length = 5
            body = data[position:position + length]
            if len(body) < length:
                raise ValueError("time packet cut short at byte %d" % position)
            if body[1] & 0xFC:
                raise ValueError("time packet with epoch above 18 bits at byte %d" % position)
            packet = ("time", (body[1] << 16) | (body[2] << 8) | body[3])
        elif header & 0xC4 == 0x80 and header & 0x3:
            count = header & 0x3
            length = 2 + 6 * count
            body = data[position:position + length]
            if len(body) < length:
                raise ValueError("hit packet cut short at byte %d" % position)
            records = []
            for k in range(count):
                record = 0
                for byte in body[1 + 6 * k:7 + 6 * k]:
                    record = (record << 8) | byte
                records.append(record)
            packet = ("hit", (header >> 3) & 0x7, records)
        else:
            raise ValueError("bad header 0x%02x at byte %d" % (header, position))
        if check_byte(body[:-1]) != body[-1]:
            raise ValueError("bad check byte at byte %d" % (position + length - 1))
        packets.append(packet)
        position += length
    return packets


# EXPECTED RECORDS
def expected_records(lines, run, time_counts, tables):
    """Expected records of each group, in stop-bit order.

    lines holds one bit list per drain line, run and time_counts one entry per cycle,
    and tables the 512 stored words of each table. The frames are extended in the
    cycle of their stop bit, which is exact for hits younger than 16,384 cycles.
    """
    receivers = [Receiver() for _ in lines]
    groups = {group: [] for group in range(len(lines) // 4)}
    cycles = len(run)
    for cycle in range(cycles):
        for line, bits in enumerate(lines):
            bit = bits[cycle] if cycle < len(bits) else 0
            frame = receivers[line].step(bit, run[cycle])
            if frame is None:
                continue
            words = tables[line // 16]
            record, _ = frame_record(line, frame, time_counts[cycle], words)
            groups[line // 4].append(record)
    return groups, receivers


def main():
    sys.path.insert(0, ".")
    from tests.test_model import run_cases
    return run_cases()


if __name__ == "__main__":
    sys.exit(main())
