#!/usr/bin/env python3
import re
import sys

NET = re.compile(r"^(\s*\(.+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def fail(message):
    print(f"saif: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as channel:
            return channel.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def net_line(name, counts):
    fields = " ".join(f"({key} {value})" for key, value in zip(("T0", "T1", "TZ", "TX", "TB", "TC"), counts))
    return f"{name} {fields})"


# activity between the ends of two dumps of one run, the second taken later
def window(first_path, second_path, out_path):
    first = read_lines(first_path)
    second = read_lines(second_path)
    if len(first) != len(second):
        fail(f"{first_path} and {second_path} differ in length, so they are not dumps of one build")
    result = []
    duration = None
    nets = 0
    for number, (early, late) in enumerate(zip(first, second), 1):
        early_net = NET.match(early)
        late_net = NET.match(late)
        if early_net and late_net:
            if early_net.group(1) != late_net.group(1):
                fail(f"line {number} names {early_net.group(1).strip()} and {late_net.group(1).strip()}")
            counts = [int(b) - int(a) for a, b in zip(early_net.groups()[1:], late_net.groups()[1:])]
            if min(counts) < 0:
                fail(f"line {number}: the second dump has less activity than the first")
            if duration is not None and sum(counts[:4]) != duration:
                fail(f"line {number}: states add up to {sum(counts[:4])} of {duration}")
            result.append(net_line(early_net.group(1), counts))
            nets += 1
            continue
        early_duration = DURATION.match(early.strip())
        late_duration = DURATION.match(late.strip())
        if early_duration and late_duration:
            duration = int(late_duration.group(1)) - int(early_duration.group(1))
            if duration <= 0:
                fail("the second dump does not end later than the first")
            result.append(f"(DURATION {duration})")
            continue
        if early_net or late_net or early_duration or late_duration or early != late:
            fail(f"line {number} differs in structure")
        result.append(early)
    if duration is None or nets == 0:
        fail("no duration or no nets found")
    with open(out_path, "w") as channel:
        channel.write("\n".join(result) + "\n")
    print(f"saif: {nets} nets over {duration} ps")


# the same activity file with every toggle removed, as if the clock had stopped
def stopped(in_path, out_path):
    result = []
    nets = 0
    for line in read_lines(in_path):
        net = NET.match(line)
        if net:
            counts = [int(value) for value in net.groups()[1:]]
            counts[5] = 0
            result.append(net_line(net.group(1), counts))
            nets += 1
        else:
            result.append(line)
    if nets == 0:
        fail(f"no nets in {in_path}")
    with open(out_path, "w") as channel:
        channel.write("\n".join(result) + "\n")
    print(f"saif: {nets} nets stopped")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "window":
        window(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "stopped":
        stopped(*sys.argv[2:])
    else:
        fail("usage: idle_power_saif.py window FIRST SECOND OUT | stopped IN OUT")
