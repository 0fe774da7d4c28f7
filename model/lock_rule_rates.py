import argparse
import random


def frame(stop_value):
    payload = [random.randint(0, 1) for _ in range(37)]
    parity = 0
    for bit in payload:
        parity ^= bit
    return [1] + payload + [parity] + [stop_value]


def one_line(lock_run, stop_value, frames):
    bits = []
    starts = set()
    for _ in range(frames):
        starts.add(len(bits))
        bits += frame(stop_value)

    position = random.randint(0, 39)
    locked = False
    good = 0
    previous_bad = False
    false_records = 0
    forwarded = 0

    while position + 40 <= len(bits):
        if bits[position] != 1:
            position += 1
            continue

        window = bits[position:position + 40]
        parity = 0
        for bit in window[1:39]:
            parity ^= bit
        good_frame = window[39] == stop_value and parity == 0

        # locked: one bad frame is dropped, two in a row unlock with a skip
        if locked:
            if good_frame:
                if position in starts:
                    forwarded += 1
                else:
                    false_records += 1
                previous_bad = False
                position += 40
            else:
                position += 40
                if previous_bad:
                    locked = False
                    good = 0
                    position += 1
                previous_bad = True
            continue

        # unlocked: count good frames in a row, skip one bit after a bad one
        if good_frame:
            good += 1
            position += 40
            if good >= lock_run:
                locked = True
                previous_bad = False
        else:
            good = 0
            position += 41

    return false_records, frames - 1 - forwarded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lines", type=int, default=4000)
    parser.add_argument("--frames", type=int, default=80)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    print("stop  run  false/line  lines with false  frames lost/line")
    for stop_value in (1, 0):
        for lock_run in (3, 4, 6, 8):
            total_false = 0
            lines_false = 0
            total_lost = 0
            for _ in range(arguments.lines):
                false_records, lost = one_line(lock_run, stop_value, arguments.frames)
                total_false += false_records
                lines_false += false_records > 0
                total_lost += lost
            lines = arguments.lines
            print(f"{stop_value:4d} {lock_run:4d} {total_false / lines:11.4f} {lines_false / lines:17.4f} {total_lost / lines:17.2f}")


if __name__ == "__main__":
    main()
