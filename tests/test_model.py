import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import coyote_rdo_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "model_cases.json")


def hex_value(text):
    return int(text, 16)


def stream_bits(tokens):
    """Builds a line's bits from tokens: Zn idle cycles, Bxx raw bits, or a frame in hex with optional ^k bit flips."""
    bits = []
    frames = []
    for token in tokens:
        if token.startswith("Z"):
            bits += [0] * int(token[1:])
        elif token.startswith("B"):
            bits += [int(bit) for bit in token[1:]]
        else:
            parts = token.split()
            frame = model.value_bits(hex_value(parts[0]))
            for flip in parts[1:]:
                frame[int(flip[1:])] ^= 1
            frames.append((len(bits) + model.FRAME_BITS - 1, frame))
            bits += frame
    return bits, frames


def check_frames(case):
    bits = model.encode_frame(case["sub"], case["row"], hex_value(case["time_gray"]),
                              case["fine"], hex_value(case["code"]))
    assert model.bits_value(bits) == hex_value(case["bits"]), "frame %s" % case
    fields = model.frame_fields(bits)
    assert fields["code"] == hex_value(case["code"])
    assert fields["time_gray"] == hex_value(case["time_gray"])
    assert model.frame_good(bits)


def check_time_extension(case):
    got = model.extend_time(hex_value(case["time_gray"]), case["count"])
    assert got == case["time"], "time %s gave %d" % (case, got)


def check_table_word(case):
    got = model.table_word(hex_value(case["write"]))
    assert got == hex_value(case["stored"]), "table word %s gave %08x" % (case, got)


def check_table_entry(case):
    count, status = model.decode_entry(hex_value(case["entry"]))
    assert (count, status) == (case["count"], case["status"]), "entry %s gave %d %s" % (case, count, status)


def check_record(case):
    record = model.pack_record(case["column"], case["row"], hex_value(case["time"]), case["fine"], case["count"])
    assert record == hex_value(case["record"]), "record %s gave %012x" % (case, record)
    fields = model.record_fields(record)
    assert fields["parity_ok"] and fields["column"] == case["column"]


def check_packets(case):
    data = [hex_value(byte) for byte in case["bytes"].split()]
    got = model.parse_link(data)
    want = []
    for packet in case["packets"]:
        if packet[0] == "hit":
            want.append(("hit", packet[1], [hex_value(record) for record in packet[2]]))
        else:
            want.append(("time", packet[1]))
    assert got == want, "packets %s gave %s" % (case, got)
    for packet in want:
        built = model.hit_packet(packet[1], packet[2]) if packet[0] == "hit" else model.time_packet(packet[1])
        assert model.parse_link(built) == [packet]


def check_bad_packet(case):
    data = [hex_value(byte) for byte in case["bytes"].split()]
    try:
        model.parse_link(data)
    except ValueError as error:
        assert case["reason"] in str(error), "bad packet %s raised %s" % (case, error)
        return
    raise AssertionError("bad packet %s was accepted" % case)


def check_lock(case):
    bits, frames = stream_bits(case["stream"])
    receiver = model.Receiver()
    forwarded = []
    start = case.get("start", 0)
    for cycle, bit in enumerate(bits + [0] * 50):
        frame = receiver.step(bit, cycle >= start)
        if frame is not None:
            stops = [stop for stop, _ in frames]
            assert cycle in stops, "%s: forwarded a frame that was not sent" % case["name"]
            forwarded.append(stops.index(cycle))
    assert forwarded == case["forwarded"], "%s: forwarded %s" % (case["name"], forwarded)
    assert receiver.errors == case["errors"], "%s: %d errors" % (case["name"], receiver.errors)
    assert receiver.unlocked == case["unlocked"], "%s: %d unlocked" % (case["name"], receiver.unlocked)


def check_group(case):
    lines = [[] for _ in range(32)]
    for line, tokens in case["lines"].items():
        lines[int(line)], _ = stream_bits(tokens)
    cycles = max(len(bits) for bits in lines) + 10
    tables = [[0] * 512, [0] * 512]
    groups, _ = model.expected_records(lines, [True] * cycles, list(range(cycles)), tables)
    columns = [model.record_fields(record)["column"] // 4 for record in groups[0]]
    assert columns == case["order"], "%s: order %s" % (case["name"], columns)


CHECKS = (
    ("frames", check_frames),
    ("time_extension", check_time_extension),
    ("table_words", check_table_word),
    ("table_entries", check_table_entry),
    ("records", check_record),
    ("packets", check_packets),
    ("bad_packets", check_bad_packet),
    ("lock", check_lock),
    ("groups", check_group),
)


def run_cases():
    with open(CASES) as handle:
        cases = json.load(handle)
    passed = 0
    failed = 0
    for section, check in CHECKS:
        for case in cases[section]:
            try:
                check(case)
                passed += 1
            except AssertionError as error:
                failed += 1
                print("FAIL %s: %s" % (section, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def test_model_cases():
    assert run_cases() == 0


if __name__ == "__main__":
    sys.exit(run_cases())
